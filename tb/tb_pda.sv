// PDA top-level testbench

`timescale 1ns/1ps

module tb_pda;

  localparam int FRAME_PIXELS = 1 << 20;
  localparam int BINS = 4096;
  localparam int MAP_WORDS = 16384;
  localparam int REGION_PIXELS = 784;
  localparam int BIN_MAX = 256 * 4095;
  localparam int MIN_RESET = 8;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CMD = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ERROR = 8'h0C;
  localparam logic [7:0] ADDR_NFRAMES = 8'h10;
  localparam logic [7:0] ADDR_PATCH = 8'h14;
  localparam logic [7:0] ADDR_IDLE = 8'h18;
  localparam logic [7:0] ADDR_FRAMES = 8'h20;
  localparam logic [7:0] ADDR_DISCARDS = 8'h24;
  localparam logic [7:0] ADDR_MAPS = 8'h28;
  localparam logic [7:0] ADDR_TRK_RESULT = 8'h2C;
  localparam logic [7:0] ADDR_MATRIX = 8'h40;

  localparam int CMD_APPLY = 1;
  localparam int CMD_SWAP = 2;
  localparam int CMD_START = 4;

  localparam int ERR_EARLY_SOF = 1;
  localparam int ERR_STRAY = 2;
  localparam int ERR_GAP = 4;
  localparam int ERR_REGION_CUT = 8;
  localparam int ERR_SWAP_REFUSED = 16;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int LOST = -1;

  localparam int ALIGN = 0;
  localparam int ACCUM = 1;
  localparam int DEMOD = 2;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_CONSTANT = 1;
  localparam int KIND_DESIGNED = 2;
  localparam int KIND_HIGH = 3;

  localparam int TRACKER_LATENCY = 10;
  localparam int TRACKER_LATENCY_LIMIT = 12;
  localparam int STOKES_PAUSE = 8;
  localparam int STOKES_END_PAUSE = 7;

  // run control
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 11.43;
  real axi_lag_ns = 0.2;
  longint watchdog_cycles = 2_000_000;
  longint watchdog_override = 0;
  int errors = 0;
  bit checking = 1'b0;
  longint cycle = 0;
  int lanes = 4;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axi_rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic [1:0] pix_state = '0;
  logic [11:0] pix_data = '0;
  logic pix_ready;
  logic trk_valid = 1'b0;
  logic trk_sof = 1'b0;
  logic trk_eol = 1'b0;
  logic [11:0] trk_data = '0;
  logic stokes_valid;
  logic stokes_last;
  logic [31:0] stokes_data;
  logic stokes_ready = 1'b1;
  logic mir_valid;
  logic [6:0] mir_x;
  logic [6:0] mir_y;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pda_top dut (.*);

  // reference vectors
  logic [31:0] demod_vectors [0:24*64];
  logic [31:0] tracker_vectors [0:1569*32];
  int demod_cases = 0;
  int tracker_cases = 0;

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------

  // Drive axi_clk from the same loop so that it rises a fixed lag after every
  // other clk edge, as the clock generator's divider does.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axi_lag_ns=%f", axi_lag_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(axi_lag_ns) axi_clk = ~axi_clk;
      #(period_ns / 2.0 - axi_lag_ns) clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  //--------------------------------------------------------------------------
  // Reporting
  //--------------------------------------------------------------------------

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d %s: %s", cycle, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  always @(posedge clk) begin
    if (cycle > (watchdog_override > 0 ? watchdog_override : watchdog_cycles)) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
      $error("run hung");
      $finish;
    end
    if (errors > 200) begin
      $error("too many mismatches");
      $finish;
    end
  end

  //--------------------------------------------------------------------------
  // Random numbers
  //--------------------------------------------------------------------------

  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % int'(high - low + 1));
  endfunction

  // pixels take their own stream, so data does not depend on control timing
  int unsigned pixel_state = 32'h9E37_79B9;

  function automatic logic [11:0] random_pixel();
    pixel_state ^= pixel_state << 13;
    pixel_state ^= pixel_state >> 17;
    pixel_state ^= pixel_state << 5;
    return pixel_state[19:8];
  endfunction

  //--------------------------------------------------------------------------
  // Demodulation arithmetic
  //--------------------------------------------------------------------------

  function automatic int stokes_value(logic signed [17:0] row [4], int unsigned sums [4]);
    longint product;
    longint quotient;
    longint remainder;
    product = 0;
    for (int k = 0; k < 4; k++)
      product += longint'(row[k]) * longint'(sums[k]);
    quotient = product >>> 16;
    remainder = product & 64'hFFFF;
    if (remainder > 64'h8000 || (remainder == 64'h8000 && quotient[0]))
      quotient += 1;
    return int'(quotient);
  endfunction

  //--------------------------------------------------------------------------
  // Tracker arithmetic
  //--------------------------------------------------------------------------

  // TRK_RESULT word with VALID set and SENT clear
  // kept as a variable so that the simulator does not unroll the loops below
  int patch_size = 24;

  function automatic logic [31:0] track_word(int reference [REGION_PIXELS], int live [REGION_PIXELS], int size);
    longint sad [25];
    int best;
    int best_dx;
    int best_dy;
    int shift [2];
    bit border [2];
    logic [31:0] word;
    for (int dy = -2; dy <= 2; dy++)
      for (int dx = -2; dx <= 2; dx++) begin
        longint total = 0;
        for (int y = 0; y < size; y++)
          for (int x = 0; x < size; x++) begin
            int difference = live[(y + 2) * 28 + x + 2] - reference[(y + 2 + dy) * 28 + x + 2 + dx];
            total += (difference < 0) ? -difference : difference;
          end
        sad[(dy + 2) * 5 + dx + 2] = total;
      end
    best = 0;
    for (int i = 1; i < 25; i++)
      if (sad[i] < sad[best]) best = i;
    best_dx = best % 5 - 2;
    best_dy = best / 5 - 2;
    for (int axis = 0; axis < 2; axis++) begin
      int centre = axis == 0 ? best_dx : best_dy;
      int offset = 0;
      border[axis] = (centre == -2 || centre == 2);
      if (!border[axis]) begin
        longint minus;
        longint plus;
        longint numerator;
        longint denominator;
        longint magnitude;
        minus = axis == 0 ? sad[best - 1] : sad[best - 5];
        plus = axis == 0 ? sad[best + 1] : sad[best + 5];
        numerator = minus - plus;
        denominator = 2 * (minus - 2 * sad[best] + plus);
        magnitude = numerator < 0 ? -numerator : numerator;
        if (denominator > 0) begin
          offset = int'((32 * magnitude + denominator) / (2 * denominator));
          if (numerator < 0) offset = -offset;
        end
      end
      shift[axis] = 16 * centre + offset;
    end
    word = '0;
    word[6:0] = shift[0][6:0];
    word[14:8] = shift[1][6:0];
    word[16] = 1'b1;
    word[18] = border[0];
    word[19] = border[1];
    return word;
  endfunction

  //--------------------------------------------------------------------------
  // Bench state of the register file and the core copies
  //--------------------------------------------------------------------------

  int reg_nframes;
  int reg_idle;
  logic [31:0] reg_patch;
  logic signed [17:0] reg_matrix [16];

  int core_n;
  int core_idle;
  logic [31:0] core_patch;
  logic signed [17:0] core_matrix [16];
  logic signed [17:0] deferred_matrix [16];
  bit matrix_deferred;

  int expected_error;
  longint core_reset_cycle = -1;

  //--------------------------------------------------------------------------
  // Accumulation model
  //--------------------------------------------------------------------------

  int acc_state;
  int acc_frames [4];
  int acc_kept;
  int acc_n;
  bit frame_open;
  int unsigned frame_pixel;
  int frame_state;
  bit frame_discard;
  int frame_sof_n;
  int idle_count;
  bit ready_dropped;
  int discards;
  bit held_pixel;
  logic [14:0] held_value;
  int maps_sent;
  int unsigned frame_sum [BINS];
  int unsigned bank_sum [4][BINS];
  int frames_completed = 0;
  longint frame_end_cycle = -1;

  // expected map
  int expected_map [MAP_WORDS];
  bit map_due;
  longint map_due_cycle;
  int map_index;
  longint map_first_cycle;
  longint map_last_cycle;
  longint map_before_end_cycle;
  int end_pause_word = MAP_WORDS - 2;
  int end_pause_cycles = STOKES_END_PAUSE;
  int maps_checked = 0;
  int map_mismatches = 0;

  function automatic void drop_accumulation();
    for (int s = 0; s < 4; s++) acc_frames[s] = 0;
    acc_kept = 0;
  endfunction

  function automatic void count_discard();
    if (discards < 255) discards++;
  endfunction

  function automatic void build_expected_map();
    logic signed [17:0] row [4];
    int unsigned sums [4];
    for (int b = 0; b < BINS; b++) begin
      for (int k = 0; k < 4; k++) sums[k] = bank_sum[k][b];
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 4; k++) row[k] = core_matrix[4 * s + k];
        expected_map[4 * b + s] = stokes_value(row, sums);
      end
    end
    if (map_due) fail("a map closed before the previous one was sent");
    map_due = 1'b1;
    map_due_cycle = cycle;
    map_index = 0;
  endfunction

  function automatic void close_frame();
    frame_open = 1'b0;
    frames_completed++;
    frame_end_cycle = cycle;
    if (acc_state == ACCUM && !frame_discard) begin
      if (acc_kept == 0) acc_n = frame_sof_n;
      if (acc_frames[frame_state] == 0)
        for (int b = 0; b < BINS; b++) bank_sum[frame_state][b] = frame_sum[b];
      else
        for (int b = 0; b < BINS; b++) bank_sum[frame_state][b] += frame_sum[b];
      acc_frames[frame_state]++;
      acc_kept++;
      if (acc_frames[0] == acc_n && acc_frames[1] == acc_n && acc_frames[2] == acc_n && acc_frames[3] == acc_n) begin
        acc_state = DEMOD;
        ready_dropped = 1'b0;
        build_expected_map();
        drop_accumulation();
      end
    end else begin
      count_discard();
    end
  endfunction

  function automatic void pixel_arrives(bit sof, logic [1:0] state, logic [11:0] value);
    int b;
    if (sof) begin
      if (frame_open) begin
        expected_error |= ERR_EARLY_SOF;
        drop_accumulation();
        acc_state = ALIGN;
      end
      frame_open = 1'b1;
      frame_pixel = 0;
      frame_state = state;
      frame_sof_n = core_n;
      frame_discard = acc_state != ACCUM || (acc_kept > 0 && acc_frames[state] >= acc_n);
      for (int i = 0; i < BINS; i++) frame_sum[i] = 0;
    end else if (!frame_open) begin
      expected_error |= ERR_STRAY;
      drop_accumulation();
      if (acc_state != DEMOD) acc_state = ALIGN;
      return;
    end
    b = int'(((frame_pixel >> 14) << 6) | ((frame_pixel & 1023) >> 4));
    frame_sum[b] += value;
    frame_pixel++;
    if (frame_pixel == FRAME_PIXELS) close_frame();
  endfunction

  function automatic void idle_boundary();
    // A frame in progress ends there, unbinned and not counted.
    frame_open = 1'b0;
    if (acc_state == ALIGN) begin
      acc_state = ACCUM;
      drop_accumulation();
    end else if (acc_state == ACCUM && acc_kept > 0) begin
      expected_error |= ERR_GAP;
      drop_accumulation();
    end
  endfunction

  function automatic void start_command();
    if (acc_state == DEMOD) return;
    if (frame_open) frame_discard = 1'b1;
    drop_accumulation();
    acc_state = ACCUM;
  endfunction

  //--------------------------------------------------------------------------
  // Tracker model
  //--------------------------------------------------------------------------

  int reference [2][REGION_PIXELS];
  bit reference_known [2];
  bit complete [2];
  int live;
  bit live_select_offset;
  bit swap_pending;
  logic [31:0] patch_in_use;
  bit camera_frame_open;
  int camera_column;
  int camera_row;
  bit camera_eol;
  int region_count;
  bit region_open;
  longint region_end_cycle;
  bit region_early;
  logic [31:0] expected_result;
  int expected_result_mode;
  longint result_cycle = -1;
  int results_sent = 0;
  int results_checked = 0;
  int swaps_done = 0;

  typedef struct {
    longint pixel_cycle;
    logic [6:0] x;
    logic [6:0] y;
    bit known;
  } mirror_expect_t;

  mirror_expect_t mirror_queue [$];
  int latency_first = 0;
  int latency_max = 0;
  int latency_count = 0;

  function automatic void region_end(bit cut);
    int spare = 1 - live;
    region_open = 1'b0;
    region_end_cycle = cycle;
    if (cut) begin
      expected_error |= ERR_REGION_CUT;
      complete[spare] = 1'b0;
    end else begin
      complete[spare] = 1'b1;
    end
    if (swap_pending) begin
      if (complete[spare]) begin
        live = spare;
        swaps_done++;
      end else begin
        expected_error |= ERR_SWAP_REFUSED;
      end
      swap_pending = 1'b0;
    end
  endfunction

  function automatic void tracker_result(bit whole);
    int spare = 1 - live;
    logic [31:0] word;
    bit sent = whole && complete[live];
    bit known = reference_known[live] && reference_known[spare] && !region_early;
    word = track_word(reference[live], reference[spare], patch_size);
    result_cycle = cycle + TRACKER_LATENCY;
    if (sent) begin
      mirror_expect_t entry;
      entry.pixel_cycle = cycle;
      entry.x = word[6:0];
      entry.y = word[14:8];
      entry.known = known;
      mirror_queue.push_back(entry);
      results_sent++;
      expected_result = word | 32'h0002_0000;
      expected_result_mode = known ? 0 : 1;
    end else begin
      expected_result = 32'h0001_0000;
      expected_result_mode = 2;
    end
  endfunction

  function automatic void camera_pixel(bit sof, bit eol, logic [11:0] value);
    int x;
    int y;
    int spare;
    if (sof) begin
      if (region_open) region_end(1'b1);
      camera_frame_open = 1'b1;
      camera_column = 0;
      camera_row = 0;
      region_count = 0;
      region_early = 1'b0;
      if (core_patch != patch_in_use) begin
        patch_in_use = core_patch;
        complete[0] = 1'b0;
        complete[1] = 1'b0;
      end
    end else if (camera_frame_open) begin
      if (camera_eol) begin
        camera_column = 0;
        camera_row++;
      end else begin
        camera_column++;
      end
    end
    camera_eol = eol;
    if (!camera_frame_open) return;
    x = camera_column - (int'(patch_in_use[9:0]) - 2);
    y = camera_row - (int'(patch_in_use[25:16]) - 2);
    if (x < 0 || x > 27 || y < 0 || y > 27) return;
    spare = 1 - live;
    if (!region_open) begin
      region_open = 1'b1;
      complete[spare] = 1'b0;
      reference_known[spare] = 1'b1;
      if (region_end_cycle >= 0 && cycle - region_end_cycle < 64) region_early = 1'b1;
    end
    region_count++;
    reference[spare][y * 28 + x] = int'(value);
    if (x == 25 && y == 25) tracker_result(region_count == 726);
    if (x == 27 && y == 27) region_end(region_count != REGION_PIXELS);
  endfunction

  //--------------------------------------------------------------------------
  // Model reset
  //--------------------------------------------------------------------------

  function automatic void registers_reset();
    reg_nframes = 1;
    reg_idle = 32768;
    reg_patch = 32'h0002_0002;
    for (int i = 0; i < 16; i++) reg_matrix[i] = '0;
  endfunction

  function automatic void core_reset();
    registers_reset();
    core_n = 1;
    core_idle = 32768;
    core_patch = 32'h0002_0002;
    for (int i = 0; i < 16; i++) begin
      core_matrix[i] = '0;
      deferred_matrix[i] = '0;
    end
    matrix_deferred = 1'b0;
    expected_error = 0;
    acc_state = ALIGN;
    drop_accumulation();
    acc_n = 1;
    frame_open = 1'b0;
    idle_count = 0;
    ready_dropped = 1'b0;
    discards = 0;
    held_pixel = 1'b0;
    maps_sent = 0;
    map_due = 1'b0;
    complete[0] = 1'b0;
    complete[1] = 1'b0;
    reference_known[0] = 1'b0;
    reference_known[1] = 1'b0;
    // LIVE_SEL is 0 after rst_n, whichever reference the bench calls live
    live_select_offset = live[0];
    swap_pending = 1'b0;
    patch_in_use = 32'h0002_0002;
    camera_frame_open = 1'b0;
    camera_eol = 1'b0;
    region_open = 1'b0;
    region_end_cycle = -1;
    expected_result = '0;
    expected_result_mode = 0;
    mirror_queue.delete();
  endfunction

  initial begin
    live = 0;
    core_reset();
    design_clear();
  end

  //--------------------------------------------------------------------------
  // Core-side monitors
  //--------------------------------------------------------------------------

  int stokes_mode = 1;

  always @(posedge clk)
    stokes_ready <= stokes_mode == 1 || (stokes_mode == 2 && random_word() % 8 < 5);

  bit mirror_held = 1'b0;
  logic [6:0] mirror_last_x;
  logic [6:0] mirror_last_y;
  int map_stall_margin = 256;
  bit stokes_waiting = 1'b0;
  logic stokes_waiting_last;
  logic [31:0] stokes_waiting_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (checking) begin
        if (pix_ready) fail("pix_ready high while rst_n is low");
        if (stokes_valid) fail("stokes_valid high while rst_n is low");
        if (mir_valid) fail("mir_valid high while rst_n is low");
      end
      core_reset();
      core_reset_cycle = cycle;
      mirror_held = 1'b0;
      stokes_waiting = 1'b0;
    end else begin

      // detector stream
      if (checking && map_due && acc_state == DEMOD) begin
        if (ready_dropped && pix_ready && map_index < MAP_WORDS - map_stall_margin)
          fail($sformatf("pix_ready high while the map is read out (word %0d)", map_index));
        if (!ready_dropped && pix_ready && cycle - map_due_cycle == 2)
          fail("pix_ready still high in the second cycle after the closing pixel");
      end
      if (acc_state == DEMOD) begin
        if (!pix_ready) begin
          ready_dropped = 1'b1;
        end else if (ready_dropped) begin
          acc_state = ACCUM;
          drop_accumulation();
          if (matrix_deferred) begin
            core_matrix = deferred_matrix;
            matrix_deferred = 1'b0;
          end
          if (held_pixel) begin
            held_pixel = 1'b0;
            pixel_arrives(held_value[14], held_value[13:12], held_value[11:0]);
          end
        end
      end
      if (pix_valid && pix_ready && acc_state == DEMOD) begin
        // The pixel right after the closing one is kept for the next
        // accumulation. Later ones are a fault, reported and dropped.
        if (!held_pixel && !ready_dropped && cycle == map_due_cycle + 1) begin
          held_pixel = 1'b1;
          held_value = {pix_sof, pix_state, pix_data};
        end else begin
          fail("pixel taken after pix_ready should have fallen");
        end
        idle_count = 0;
      end else if (pix_valid && pix_ready) begin
        idle_count = 0;
        pixel_arrives(pix_sof, pix_state, pix_data);
      end else if (pix_ready) begin
        idle_count++;
        if (idle_count == core_idle) idle_boundary();
      end else begin
        idle_count = 0;
      end

      // camera stream
      if (trk_valid) camera_pixel(trk_sof, trk_eol, trk_data);

      // Stokes word held while stokes_ready is low
      if (checking && stokes_waiting && (stokes_valid !== 1'b1 || stokes_last !== stokes_waiting_last ||
                                         stokes_data !== stokes_waiting_data))
        fail($sformatf("Stokes word %0d changed while stokes_ready was low: valid %b last %b data %08h, was %b %08h",
                       map_index, stokes_valid, stokes_last, stokes_data, stokes_waiting_last,
                       stokes_waiting_data));
      stokes_waiting = stokes_valid === 1'b1 && stokes_ready === 1'b0;
      stokes_waiting_last = stokes_last;
      stokes_waiting_data = stokes_data;

      // Stokes stream
      if (checking && stokes_valid && stokes_ready) begin
        if (!map_due) begin
          fail($sformatf("Stokes word %08h with no map due", stokes_data));
        end else begin
          if (map_index == 0) map_first_cycle = cycle;
          if (map_index == end_pause_word - 1) map_before_end_cycle = cycle;
          if (stokes_data !== expected_map[map_index]) begin
            map_mismatches++;
            if (map_mismatches <= 8)
              fail($sformatf("Stokes word %0d (bin %0d, %s) is %08h, expected %08h",
                             map_index, map_index / 4, map_index % 4 == 0 ? "I" : map_index % 4 == 1 ? "Q" :
                             map_index % 4 == 2 ? "U" : "V", stokes_data, expected_map[map_index]));
          end
          if (stokes_last !== (map_index == MAP_WORDS - 1))
            fail($sformatf("stokes_last is %0b on word %0d", stokes_last, map_index));
          map_index++;
          if (map_index == MAP_WORDS) begin
            map_due = 1'b0;
            map_last_cycle = cycle;
            maps_checked++;
            maps_sent++;
          end
        end
      end

      // mirror port
      if (checking) begin
        if (mir_valid) begin
          if (mirror_queue.size() == 0) begin
            fail($sformatf("mir_valid with no result due (x %0d, y %0d)", $signed(mir_x), $signed(mir_y)));
          end else begin
            mirror_expect_t entry;
            int latency;
            entry = mirror_queue.pop_front();
            latency = int'(cycle - entry.pixel_cycle);
            if (latency_count == 0) latency_first = latency;
            if (latency != latency_first)
              fail($sformatf("tracker latency %0d differs from the first frame's %0d", latency, latency_first));
            if (latency > TRACKER_LATENCY_LIMIT)
              fail($sformatf("tracker latency %0d is over the limit of %0d", latency, TRACKER_LATENCY_LIMIT));
            if (latency != TRACKER_LATENCY)
              fail($sformatf("tracker latency %0d, the interface states %0d", latency, TRACKER_LATENCY));
            if (latency > latency_max) latency_max = latency;
            latency_count++;
            if (entry.known && (mir_x !== entry.x || mir_y !== entry.y))
              fail($sformatf("mirror shift (%0d, %0d), expected (%0d, %0d)", $signed(mir_x), $signed(mir_y),
                             $signed(entry.x), $signed(entry.y)));
            else if (entry.known)
              results_checked++;
          end
          mirror_held = 1'b1;
          mirror_last_x = mir_x;
          mirror_last_y = mir_y;
        end else if (mirror_held && (mir_x !== mirror_last_x || mir_y !== mirror_last_y)) begin
          fail("mir_x or mir_y changed without mir_valid");
          mirror_last_x = mir_x;
          mirror_last_y = mir_y;
        end
        if (mirror_queue.size() > 0 && cycle - mirror_queue[0].pixel_cycle > TRACKER_LATENCY_LIMIT) begin
          fail("a tracker result was not sent within the latency limit");
          void'(mirror_queue.pop_front());
        end
      end
    end
  end

  //--------------------------------------------------------------------------
  // Detector source
  //--------------------------------------------------------------------------

  bit source_busy = 1'b0;
  bit source_abort = 1'b0;
  int unsigned source_position;
  int unsigned source_begin;
  int unsigned source_end;
  int unsigned source_loaded;
  bit source_sof;
  logic [1:0] source_frame_state;
  int source_kind;
  logic [11:0] source_value;
  int source_bubble;
  int source_bubble_run;
  int source_share;
  int source_shares;
  logic [11:0] source_pixel;
  bit source_fill_high = 1'b0;
  int unsigned source_pause_at = 0;
  int source_pause = 0;
  bit source_chained = 1'b0;
  logic [1:0] source_chain_state;
  int unsigned source_chain_pixels;
  int source_chain_first;
  int source_first_value = -1;
  int unsigned design_sum [4][BINS];
  bit design_on [4][BINS];

  function automatic logic [11:0] source_value_at(int unsigned position);
    int unsigned b;
    int unsigned in_bin;
    int unsigned share;
    if (source_first_value >= 0 && position == source_begin) return 12'(source_first_value);
    case (source_kind)
      KIND_CONSTANT: return source_value;
      KIND_HIGH: return 12'd4000 + 12'(random_pixel() % 96);
      KIND_DESIGNED: begin
        b = ((position >> 14) << 6) | ((position & 1023) >> 4);
        if (!design_on[source_frame_state][b])
          return source_fill_high ? 12'd4000 + 12'(random_pixel() % 96) : random_pixel();
        in_bin = (((position >> 10) & 15) << 4) | (position & 15);
        share = design_sum[source_frame_state][b] / source_shares +
                (source_share < int'(design_sum[source_frame_state][b] % source_shares) ? 1 : 0);
        return 12'((share >> 8) + ((in_bin < (share & 255)) ? 1 : 0));
      end
      default: return random_pixel();
    endcase
  endfunction

  // Start the chained frame in the cycle after the last pixel, as a
  // detector streaming frames back to back does.
  function automatic void source_chain_next();
    source_frame_state = source_chain_state;
    source_kind = KIND_RANDOM;
    source_begin = 0;
    source_position = 0;
    source_end = source_chain_pixels;
    source_loaded = 32'hFFFF_FFFF;
    source_sof = 1'b1;
    source_bubble = 0;
    source_pause = 0;
    source_chained = 1'b0;
    source_first_value = source_chain_first;
  endfunction

  always @(posedge clk) begin
    if (source_busy) begin
      if (pix_valid && pix_ready) source_position++;
      if (!source_abort && source_position == source_end && source_chained) source_chain_next();
      if (source_abort || source_position == source_end) begin
        source_busy = 1'b0;
        source_abort = 1'b0;
        source_pause = 0;
        pix_valid <= 1'b0;
        pix_sof <= 1'b0;
      end else begin
        if (source_position != source_loaded) begin
          source_pixel = source_value_at(source_position);
          source_loaded = source_position;
        end
        if (source_pause > 0 && source_position == source_pause_at) begin
          pix_valid <= 1'b0;
          source_pause--;
        end else if (source_bubble > 0 && source_bubble_run < 3 && random_range(0, 99) < source_bubble) begin
          pix_valid <= 1'b0;
          source_bubble_run++;
        end else begin
          pix_valid <= 1'b1;
          source_bubble_run = 0;
        end
        pix_sof <= source_sof && source_position == source_begin;
        pix_data <= source_pixel;
        pix_state <= (source_sof && source_position == source_begin) ? source_frame_state : 2'(random_word());
      end
    end
  end

  task automatic frame_start(int state, int kind, int unsigned pixels = FRAME_PIXELS, bit with_sof = 1'b1,
                             int unsigned first = 0, int bubble = 0, logic [11:0] value = 12'd0,
                             int share = 0, int shares = 1);
    while (source_busy) flag_wait();
    source_frame_state = 2'(state);
    source_kind = kind;
    source_begin = first;
    source_position = first;
    source_end = first + pixels;
    source_loaded = 32'hFFFF_FFFF;
    source_sof = with_sof;
    source_bubble = bubble;
    source_bubble_run = 0;
    source_value = value;
    source_first_value = -1;
    source_share = share;
    source_shares = shares;
    source_abort = 1'b0;
    source_busy = 1'b1;
  endtask

  // Queue a short frame to follow the one in progress without a free cycle
  task automatic frame_chain(int state, int unsigned pixels, int first_value = -1);
    source_chain_state = 2'(state);
    source_chain_pixels = pixels;
    source_chain_first = first_value;
    source_chained = 1'b1;
  endtask

  // Hold pix_valid low for the given cycles before one pixel of the next frame
  task automatic frame_pause(int unsigned position, int cycles);
    while (source_busy) flag_wait();
    source_pause_at = position;
    source_pause = cycles;
  endtask

  task automatic frame_wait();
    while (source_busy) flag_wait();
  endtask

  task automatic frame_send(int state, int kind, int unsigned pixels = FRAME_PIXELS, bit with_sof = 1'b1,
                            int unsigned first = 0, int bubble = 0, logic [11:0] value = 12'd0,
                            int share = 0, int shares = 1);
    frame_start(state, kind, pixels, with_sof, first, bubble, value, share, shares);
    frame_wait();
  endtask

  task automatic frame_stop();
    if (source_busy) begin
      source_abort = 1'b1;
      while (source_busy) flag_wait();
    end
  endtask

  //--------------------------------------------------------------------------
  // Camera source
  //--------------------------------------------------------------------------

  logic [11:0] camera_image [0:32767];
  bit camera_row_end [0:32767];
  int camera_width;
  int camera_length;
  int camera_index;
  int camera_bubble;
  bit camera_busy = 1'b0;
  int region_content [REGION_PIXELS];

  always @(posedge clk) begin
    if (camera_busy) begin
      if (camera_index == camera_length) begin
        camera_busy = 1'b0;
        trk_valid <= 1'b0;
        trk_sof <= 1'b0;
        trk_eol <= 1'b0;
      end else if (camera_bubble > 0 && random_range(0, 99) < camera_bubble) begin
        trk_valid <= 1'b0;
        trk_sof <= random_word() % 4 == 0;
        trk_eol <= random_word() % 4 == 0;
        trk_data <= 12'(random_word());
      end else begin
        trk_valid <= 1'b1;
        trk_sof <= camera_index == 0;
        trk_eol <= camera_row_end[camera_index];
        trk_data <= camera_image[camera_index];
        camera_index++;
      end
    end
  end

  // Fill a camera frame with noise and put region_content at the patch's
  // region. Row short_row, if any, ends after short_length pixels.
  function automatic void camera_build(int width, int height, int column, int row, bit with_region,
                                       int short_row = -1, int short_length = 0);
    camera_width = width;
    camera_length = 0;
    for (int r = 0; r < height; r++) begin
      int length = r == short_row ? short_length : width;
      for (int c = 0; c < length; c++) begin
        int x = c - (column - 2);
        int y = r - (row - 2);
        if (with_region && x >= 0 && x < 28 && y >= 0 && y < 28)
          camera_image[camera_length] = 12'(region_content[y * 28 + x]);
        else
          camera_image[camera_length] = random_pixel();
        camera_row_end[camera_length] = c == length - 1;
        camera_length++;
      end
    end
  endfunction

  task automatic camera_play(int pixels = -1, int bubble = 0, int gap = 70);
    while (camera_busy) flag_wait();
    camera_index = 0;
    camera_bubble = bubble;
    if (pixels >= 0) camera_length = pixels;
    camera_busy = 1'b1;
    while (camera_busy) flag_wait();
    repeat (gap) @(posedge clk);
  endtask

  function automatic void region_from_case(int index, bit live_region);
    int base = 1 + index * 1569 + (live_region ? REGION_PIXELS : 0);
    for (int i = 0; i < REGION_PIXELS; i++) region_content[i] = int'(tracker_vectors[base + i]);
  endfunction

  function automatic void region_random();
    for (int i = 0; i < REGION_PIXELS; i++) region_content[i] = int'(random_pixel());
  endfunction

  // Low-contrast granulation: two sinusoids a few counts high, the live
  // region moved by a fraction of a pixel. The SADs stay in the thousands,
  // so the parabola's denominator is small and every bit of its numerator
  // moves the offset.
  function automatic void region_low_contrast(real amplitude, real period_x, real period_y, real phase,
                                              real shift_x, real shift_y);
    for (int y = 0; y < 28; y++)
      for (int x = 0; x < 28; x++) begin
        real u = x + shift_x;
        real v = y + shift_y;
        real value = 2000.0 + amplitude * ($sin(6.283185307 * u / period_x + phase) +
                                           $cos(6.283185307 * v / period_y + phase));
        region_content[y * 28 + x] = int'(value) + int'(random_word() % 2);
      end
  endfunction

  //--------------------------------------------------------------------------
  // AXI master
  //--------------------------------------------------------------------------

  bit axi_lock = 1'b0;
  bit master_pending = 1'b0;
  bit master_write;
  logic [7:0] master_address;
  logic [31:0] master_wdata;
  logic [3:0] master_wstrb;
  int master_aw_delay;
  int master_w_delay;
  int master_resp;
  logic [31:0] master_rdata;
  int master_state = 0;
  int master_wait;
  bit master_aw_done;
  bit master_w_done;
  longint master_start_cycle;
  int bready_mode = 1;
  int rready_mode = 1;

  // Commands and register writes act on the bench state when their response
  // arrives. A command whose write overlapped rst_n is lost.
  function automatic void write_effect(logic [7:0] address, logic [31:0] data, longint started);
    logic [7:0] word_address = {address[7:2], 2'b00};
    bit overlapped = core_reset_cycle >= started;
    if (overlapped) return;
    if (word_address == ADDR_CMD) begin
      if (data[0]) begin
        core_n = reg_nframes;
        core_idle = reg_idle;
        core_patch = reg_patch;
        if (acc_state == DEMOD) begin
          deferred_matrix = reg_matrix;
          matrix_deferred = 1'b1;
        end else begin
          core_matrix = reg_matrix;
        end
      end
      if (data[1]) swap_pending = 1'b1;
      if (data[2]) start_command();
    end else if (word_address == ADDR_ERROR) begin
      expected_error &= ~int'(data[4:0]);
    end else if (word_address == ADDR_NFRAMES) begin
      reg_nframes = int'(data[4:0]);
    end else if (word_address == ADDR_PATCH) begin
      reg_patch = data & 32'h03FF_03FF;
    end else if (word_address == ADDR_IDLE) begin
      reg_idle = int'(data[15:0]);
    end else if (word_address >= ADDR_MATRIX && word_address <= 8'h7C) begin
      reg_matrix[(word_address - ADDR_MATRIX) >> 2] = data[17:0];
    end
  endfunction

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      if (master_state != 0) begin
        master_resp = LOST;
        master_state = 0;
        master_pending = 1'b0;
      end
    end else begin
      case (master_state)
        0: if (master_pending) begin
          master_wait = 0;
          master_aw_done = 1'b0;
          master_w_done = 1'b0;
          master_start_cycle = cycle;
          // Drive the inverted address and data while their valid is low. The slave must take
          // both in their handshake cycle, not before or after it.
          if (master_write) begin
            s_axi_awaddr <= master_aw_delay == 0 ? master_address : ~master_address;
            s_axi_wdata <= master_w_delay == 0 ? master_wdata : ~master_wdata;
            s_axi_wstrb <= master_wstrb;
            s_axi_awvalid <= master_aw_delay == 0;
            s_axi_wvalid <= master_w_delay == 0;
          end else begin
            s_axi_araddr <= master_address;
            s_axi_arvalid <= 1'b1;
          end
          master_state = 1;
        end
        1: begin
          master_wait++;
          if (master_write) begin
            if (s_axi_awvalid && s_axi_awready) begin
              master_aw_done = 1'b1;
              s_axi_awvalid <= 1'b0;
              s_axi_awaddr <= ~master_address;
            end else if (!master_aw_done && master_wait == master_aw_delay) begin
              s_axi_awvalid <= 1'b1;
              s_axi_awaddr <= master_address;
            end
            if (s_axi_wvalid && s_axi_wready) begin
              master_w_done = 1'b1;
              s_axi_wvalid <= 1'b0;
              s_axi_wdata <= ~master_wdata;
            end else if (!master_w_done && master_wait == master_w_delay) begin
              s_axi_wvalid <= 1'b1;
              s_axi_wdata <= master_wdata;
            end
            if (master_aw_done && master_w_done) master_state = 2;
          end else if (s_axi_arvalid && s_axi_arready) begin
            s_axi_arvalid <= 1'b0;
            s_axi_araddr <= ~master_address;
            master_state = 2;
          end
          if (master_wait > 1000) begin
            fail($sformatf("AXI %s of %02h not accepted", master_write ? "write" : "read", master_address));
            s_axi_awvalid <= 1'b0;
            s_axi_wvalid <= 1'b0;
            s_axi_arvalid <= 1'b0;
            master_resp = LOST;
            master_state = 0;
            master_pending = 1'b0;
          end
        end
        2: begin
          master_wait++;
          if (master_write && s_axi_bvalid && s_axi_bready) begin
            master_resp = int'(s_axi_bresp);
            if (master_resp == OKAY) write_effect(master_address, master_wdata, master_start_cycle);
            master_state = 0;
            master_pending = 1'b0;
          end else if (!master_write && s_axi_rvalid && s_axi_rready) begin
            master_resp = int'(s_axi_rresp);
            master_rdata = s_axi_rdata;
            master_state = 0;
            master_pending = 1'b0;
          end else if (master_wait > 1000) begin
            fail($sformatf("AXI %s of %02h got no response", master_write ? "write" : "read", master_address));
            master_resp = LOST;
            master_state = 0;
            master_pending = 1'b0;
          end
        end
        default: master_state = 0;
      endcase
    end
  end

  always @(posedge axi_clk) begin
    s_axi_bready <= bready_mode == 1 || (bready_mode == 2 && random_word() % 3 != 0);
    s_axi_rready <= rready_mode == 1 || (rready_mode == 2 && random_word() % 3 != 0);
  end

  // AXI protocol monitor
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  bit b_waiting;
  bit r_waiting;
  logic [1:0] b_held;
  logic [33:0] r_held;
  logic [1:0] b_shown = '0;
  logic [33:0] r_shown = '0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      if (checking && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
        fail("AXI slave accepts or responds while axi_rst_n is low");
      if (checking && {s_axi_bresp, s_axi_rresp, s_axi_rdata} !== '0)
        fail($sformatf("bresp %0d, rresp %0d, rdata %08h while axi_rst_n is low", s_axi_bresp, s_axi_rresp,
                       s_axi_rdata));
      b_shown = '0;
      r_shown = '0;
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
    end else if (checking) begin
      if (b_waiting && (!s_axi_bvalid || s_axi_bresp !== b_held))
        fail("write response changed before it was taken");
      if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== r_held))
        fail("read response changed before it was taken");

      // Between responses, and after axi_rst_n until the first, the response outputs hold
      if (!s_axi_bvalid && s_axi_bresp !== b_shown)
        fail($sformatf("bresp changed from %0d to %0d with bvalid low", b_shown, s_axi_bresp));
      if (!s_axi_rvalid && {s_axi_rresp, s_axi_rdata} !== r_shown)
        fail($sformatf("rresp, rdata changed from %0d, %08h to %0d, %08h with rvalid low", r_shown[33:32],
                       r_shown[31:0], s_axi_rresp, s_axi_rdata));
      b_shown = s_axi_bresp;
      r_shown = {s_axi_rresp, s_axi_rdata};

      if (s_axi_awvalid && s_axi_awready) aw_count++;
      if (s_axi_wvalid && s_axi_wready) w_count++;
      if (s_axi_arvalid && s_axi_arready) ar_count++;
      if (s_axi_bvalid && s_axi_bready) begin
        b_count++;
        if (b_count > aw_count || b_count > w_count) fail("write response with no write");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_count++;
        if (r_count > ar_count) fail("read response with no read");
      end
      b_waiting = s_axi_bvalid && !s_axi_bready;
      b_held = s_axi_bresp;
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_held = {s_axi_rresp, s_axi_rdata};
    end
  end

  task automatic axi_access(bit write, logic [7:0] address, logic [31:0] data, output int resp,
                            output logic [31:0] rdata, input logic [3:0] strobe = 4'hF,
                            input int aw_delay = 0, input int w_delay = 0);
    while (axi_lock) flag_wait();
    axi_lock = 1'b1;
    master_write = write;
    master_address = address;
    master_wdata = data;
    master_wstrb = strobe;
    master_aw_delay = aw_delay;
    master_w_delay = w_delay;
    master_pending = 1'b1;
    while (master_pending) flag_wait();
    resp = master_resp;
    rdata = master_rdata;
    axi_lock = 1'b0;
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, output int resp);
    logic [31:0] unused;
    axi_access(1'b1, address, data, resp, unused);
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data, output int resp);
    axi_access(1'b0, address, 32'd0, resp, data);
  endtask

  task automatic write_expect(logic [7:0] address, logic [31:0] data, int expected, string what);
    int resp;
    reg_write(address, data, resp);
    if (resp != expected)
      fail($sformatf("%s: write of %08h to %02h gave %0d, expected %0d", what, data, address, resp, expected));
  endtask

  task automatic write_ok(logic [7:0] address, logic [31:0] data);
    write_expect(address, data, OKAY, "register write");
  endtask

  task automatic read_value(logic [7:0] address, output logic [31:0] data);
    int resp;
    reg_read(address, data, resp);
    if (resp != OKAY) fail($sformatf("read of %02h gave response %0d", address, resp));
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    read_value(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %02h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  // Read so that s_axi_rvalid is first high in the target cycle, or in the next where the axi_clk
  // edges fall so, and give the cycle in which it was. The read leaves eight cycles before.
  task automatic read_in_cycle(logic [7:0] address, longint target, output logic [31:0] data,
                               output longint first);
    int resp;
    @(posedge axi_clk);
    while (cycle < target - 10) @(posedge axi_clk);
    #1;
    reg_read(address, data, resp);
    first = cycle - 2;
    if (resp != OKAY) fail($sformatf("timed read of %02h gave response %0d", address, resp));
    if (first > target + 1)
      fail($sformatf("timed read of %02h answered in cycle %0d, meant for %0d", address, first, target));
  endtask

  // Judge a status read answered distance cycles after the core's value changed from previous to
  // current: up to 7 it shows previous, from 10 current, in between either, and never a mix.
  function automatic void status_window(string name, longint distance, logic [31:0] timed, logic [31:0] previous,
                                        logic [31:0] current);
    note($sformatf("%s read %0d cycles after its change: %08h, from %08h to %08h", name, distance, timed, previous,
                   current));
    if (previous === current) fail($sformatf("%s did not change, so its timed read shows nothing", name));
    if (distance <= 7 && timed !== previous)
      fail($sformatf("%s read %0d cycles after its change shows %08h, expected the earlier %08h", name, distance,
                     timed, previous));
    else if (distance >= 10 && timed !== current)
      fail($sformatf("%s read %0d cycles after its change shows %08h, expected the new %08h", name, distance, timed,
                     current));
    else if (timed !== previous && timed !== current)
      fail($sformatf("%s read %0d cycles after its change shows %08h, neither %08h nor %08h", name, distance, timed,
                     previous, current));
  endfunction

  task automatic axi_wait(int count);
    repeat (count) @(posedge axi_clk);
  endtask

  task automatic clk_wait(int count);
    repeat (count) @(posedge clk);
  endtask

  // Block until a flag of the bench's own changes. Tasks loop on this one
  // event instead of wait(), which the simulator resumes at every evaluation.
  // Resets stay out of the list: the simulator keeps one last value of a
  // signal for all events on it, so a process that changed a reset and then
  // suspended here would hide that edge from the design.
  task automatic flag_wait();
    @(source_busy or camera_busy or master_pending or axi_lock or map_due or map_index or tracker_paused or
      camera_hold or traffic_stop);
  endtask

  //--------------------------------------------------------------------------
  // Register-level steps
  //--------------------------------------------------------------------------

  function automatic logic [31:0] matrix_word(logic signed [17:0] value);
    return 32'(signed'(value));
  endfunction

  task automatic status_read(output logic [31:0] status);
    read_value(ADDR_STATUS, status);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      status_read(status);
      if (status[0]) return;
    end
    fail("CORE_READY stays low");
  endtask

  task automatic wait_apply_done(int tries = 200);
    logic [31:0] status;
    for (int i = 0; i < tries; i++) begin
      status_read(status);
      if (!status[1]) return;
    end
    fail("APPLY_BUSY stays high");
  endtask

  task automatic command(int bits);
    write_expect(ADDR_CMD, 32'(bits), OKAY, "command");
  endtask

  task automatic apply();
    command(CMD_APPLY);
    wait_apply_done();
  endtask

  task automatic load_matrix(logic signed [17:0] values [16]);
    for (int i = 0; i < 16; i++)
      write_ok(ADDR_MATRIX + 8'(4 * i), random_word() % 2 == 0 ? matrix_word(values[i]) : {14'd0, values[i]});
  endtask

  task automatic settle();
    axi_wait(12);
  endtask

  task automatic check_status(string where, bit busy = 1'b0);
    logic [31:0] status;
    settle();
    status_read(status);
    if (!status[0]) fail($sformatf("%s: CORE_READY low", where));
    if (status[1] !== busy) fail($sformatf("%s: APPLY_BUSY %0b, expected %0b", where, status[1], busy));
    if (int'(status[3:2]) != acc_state)
      fail($sformatf("%s: ACC_STATE %0d, expected %0d", where, status[3:2], acc_state));
    if (status[4] !== (live[0] ^ live_select_offset))
      fail($sformatf("%s: LIVE_SEL %0b, expected %0b", where, status[4], live[0] ^ live_select_offset));
    if (status[5] !== complete[live]) fail($sformatf("%s: LIVE_COMPLETE %0b, expected %0b", where, status[5], complete[live]));
    if (status[6] !== complete[1 - live]) fail($sformatf("%s: SPARE_COMPLETE %0b, expected %0b", where, status[6], complete[1 - live]));
    if (status[7] !== swap_pending) fail($sformatf("%s: SWAP_PENDING %0b, expected %0b", where, status[7], swap_pending));
  endtask

  task automatic check_errors(string where, bit clear = 1'b1);
    logic [31:0] value;
    settle();
    read_value(ADDR_ERROR, value);
    if (value !== 32'(expected_error))
      fail($sformatf("%s: ERROR reads %02h, expected %02h", where, value, expected_error));
    if (clear && value[4:0] != 0) write_ok(ADDR_ERROR, 32'h1F);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    logic [31:0] expected;
    settle();
    expected = {3'b0, 5'(acc_frames[3]), 3'b0, 5'(acc_frames[2]), 3'b0, 5'(acc_frames[1]), 3'b0, 5'(acc_frames[0])};
    read_expect(ADDR_FRAMES, expected, 32'hFFFF_FFFF, {where, ": FRAMES"});
    read_expect(ADDR_DISCARDS, 32'(discards), 32'hFFFF_FFFF, {where, ": DISCARDS"});
    read_expect(ADDR_MAPS, 32'(maps_sent & 255), 32'hFFFF_FFFF, {where, ": MAPS"});
  endtask

  task automatic check_result(string where);
    logic [31:0] value;
    read_value(ADDR_TRK_RESULT, value);
    case (expected_result_mode)
      0: if (value !== expected_result) fail($sformatf("%s: TRK_RESULT %08h, expected %08h", where, value, expected_result));
      1: if (value[17:16] !== 2'b11) fail($sformatf("%s: TRK_RESULT %08h, expected VALID and SENT", where, value));
      default: if (value[17:16] !== 2'b01) fail($sformatf("%s: TRK_RESULT %08h, expected VALID without SENT", where, value));
    endcase
  endtask

  task automatic check_reset_registers(string where);
    read_expect(ADDR_NFRAMES, 32'd1, 32'hFFFF_FFFF, {where, ": NFRAMES reset value"});
    read_expect(ADDR_PATCH, 32'h0002_0002, 32'hFFFF_FFFF, {where, ": PATCH reset value"});
    read_expect(ADDR_IDLE, 32'd32768, 32'hFFFF_FFFF, {where, ": IDLE reset value"});
    for (int i = 0; i < 16; i++)
      read_expect(ADDR_MATRIX + 8'(4 * i), 32'd0, 32'hFFFF_FFFF, {where, ": MATRIX reset value"});
    read_expect(ADDR_FRAMES, 32'd0, 32'hFFFF_FFFF, {where, ": FRAMES reset value"});
    read_expect(ADDR_DISCARDS, 32'd0, 32'hFFFF_FFFF, {where, ": DISCARDS reset value"});
    read_expect(ADDR_MAPS, 32'd0, 32'hFFFF_FFFF, {where, ": MAPS reset value"});
  endtask

  // Read back every configuration register against the bench's copy.
  task automatic check_configuration(string where);
    read_expect(ADDR_NFRAMES, 32'(reg_nframes), 32'hFFFF_FFFF, {where, ": NFRAMES"});
    read_expect(ADDR_PATCH, reg_patch, 32'hFFFF_FFFF, {where, ": PATCH"});
    read_expect(ADDR_IDLE, 32'(reg_idle), 32'hFFFF_FFFF, {where, ": IDLE"});
    for (int i = 0; i < 16; i++)
      read_expect(ADDR_MATRIX + 8'(4 * i), matrix_word(reg_matrix[i]), 32'hFFFF_FFFF, {where, ": MATRIX"});
  endtask

  // Measure the core's IDLE: a stray pixel restarts the count and forces
  // ALIGN, and the boundary shows as ACC_STATE turning to ACCUM.
  task automatic idle_probe(output int measured);
    logic [31:0] status;
    longint started;
    frame_send(0, KIND_RANDOM, 1, 1'b0);
    started = cycle;
    measured = -1;
    // status lags the core by a few AXI cycles
    settle();
    for (int i = 0; i < 20000; i++) begin
      status_read(status);
      if (status[3:2] == 2'(ACCUM)) begin
        measured = int'(cycle - started);
        break;
      end
    end
    if (measured < 0) fail("idle probe: ACC_STATE never reached ACCUM");
  endtask

  task automatic idle_expect(int expected, string where);
    int measured;
    idle_probe(measured);
    if (measured < expected || measured > expected + 60)
      fail($sformatf("%s: idle gap took %0d cycles, IDLE is %0d", where, measured, expected));
    check_errors(where);
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  // Each reset clears its outputs asynchronously. Judge them half a
  // nanosecond after the reset falls, before a clock edge can clear them.
  task automatic reset_pulse(bit core, bit axi, int clocks = MIN_RESET);
    if (core) rst_n = 1'b0;
    if (axi) axi_rst_n = 1'b0;
    #0.5;
    if (checking && core) begin
      if (pix_ready !== 1'b0 || stokes_valid !== 1'b0 || mir_valid !== 1'b0)
        fail($sformatf("rst_n low for 0.5 ns: pix_ready %b, stokes_valid %b, mir_valid %b", pix_ready,
                       stokes_valid, mir_valid));
    end
    if (checking && axi) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("axi_rst_n low for 0.5 ns: awready %b, wready %b, arready %b, bvalid %b, rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      if ({s_axi_bresp, s_axi_rresp, s_axi_rdata} !== '0)
        fail($sformatf("axi_rst_n low for 0.5 ns: bresp %0d, rresp %0d, rdata %08h", s_axi_bresp, s_axi_rresp,
                       s_axi_rdata));
    end
    #(period_ns * clocks - 0.5);
    if (core) rst_n = 1'b1;
    if (axi) axi_rst_n = 1'b1;
  endtask

  // Place an asynchronous assertion a little after a clk edge, in the
  // chosen phase of axi_clk (0: axi_clk rising edge, 1: axi_clk falling).
  task automatic reset_at_phase(bit core, bit axi, int phase, int clocks = MIN_RESET);
    @(posedge clk);
    #(axi_lag_ns + 0.5);
    if (axi_clk != (phase == 0)) begin
      @(posedge clk);
      #(axi_lag_ns + 0.5);
    end
    reset_pulse(core, axi, clocks);
  endtask

  // Judge outputs only from the third cycle of the power-on reset: from a
  // random start, a reset synchronizer already low gives the flops no edge to
  // clear on before the first clock edge.
  task automatic power_on();
    #1.0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    #(period_ns * 3);
    checking = 1'b1;
    #(period_ns * (MIN_RESET - 3));
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_ready();
  endtask

  //--------------------------------------------------------------------------
  // Maps
  //--------------------------------------------------------------------------

  // Matrix and bank sums of a reference case; sums that fit N frames are
  // placed in a few bins, whose words are then checked against the case.
  task automatic case_matrix(int index, output logic signed [17:0] values [16]);
    if (index >= demod_cases) fail($sformatf("demodulation case %0d is missing", index));
    for (int i = 0; i < 16; i++) values[i] = demod_vectors[1 + index * 24 + i][17:0];
  endtask

  int case_bins [4] = '{0, 1, 2047, 4095};
  int case_in_map = -1;

  function automatic void design_clear();
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < BINS; b++) design_on[s][b] = 1'b0;
  endfunction

  function automatic void design_case(int index, int frames);
    bit fits = 1'b1;
    design_clear();
    case_in_map = -1;
    for (int k = 0; k < 4; k++)
      if (demod_vectors[1 + index * 24 + 16 + k] > 32'(frames * BIN_MAX)) fits = 1'b0;
    if (!fits) return;
    case_in_map = index;
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 4; k++) begin
        design_on[k][case_bins[i]] = 1'b1;
        design_sum[k][case_bins[i]] = demod_vectors[1 + index * 24 + 16 + k];
      end
  endfunction

  // Compare the expected words of the case's bins with the reference vectors.
  task automatic check_case_bins();
    if (case_in_map < 0) return;
    for (int i = 0; i < 4; i++)
      for (int s = 0; s < 4; s++)
        if (expected_map[4 * case_bins[i] + s] != int'(demod_vectors[1 + case_in_map * 24 + 20 + s]))
          fail($sformatf("map bin %0d value %0d: bench %0d, case %0d gives %0d", case_bins[i], s,
                         expected_map[4 * case_bins[i] + s], case_in_map,
                         $signed(demod_vectors[1 + case_in_map * 24 + 20 + s])));
  endtask

  // Send the frames state by state, each round ending with last_state, whose frame then completes the map
  task automatic accumulate(int frames, int kind, int bubble = 0, int last_state = 3);
    for (int f = 0; f < frames; f++)
      for (int i = 1; i <= 4; i++) begin
        int s = (last_state + i) % 4;
        note($sformatf("frame %0d of state %0d", f + 1, s));
        frame_send(s, kind, FRAME_PIXELS, 1'b1, 0, bubble, 12'd0, f, frames);
      end
  endtask

  task automatic expect_map();
    int target = maps_checked + 1;
    if (!map_due) begin
      fail("no map is due");
      return;
    end
    while (map_due) flag_wait();
    if (maps_checked != target) fail("map cut short");
    note($sformatf("map %0d checked, %0d word mismatches so far", maps_checked, map_mismatches));
  endtask

  // Hold stokes_ready low for a few cycles once the map reaches the given word
  task automatic stokes_pause(int word, int cycles);
    while (map_index < word) flag_wait();
    note($sformatf("stokes_ready low for %0d cycles at word %0d", cycles, map_index));
    stokes_mode = 0;
    clk_wait(cycles);
    stokes_mode = 1;
  endtask

  //--------------------------------------------------------------------------
  // Tracker steps
  //--------------------------------------------------------------------------

  int patch_column = 2;
  int patch_row = 2;
  int camera_frame_width = 28;
  int camera_frame_height = 28;

  task automatic patch_set(int column, int row, int width, int height);
    write_ok(ADDR_PATCH, {6'd0, 10'(row), 6'd0, 10'(column)});
    apply();
    patch_column = column;
    patch_row = row;
    camera_frame_width = width;
    camera_frame_height = height;
  endtask

  task automatic camera_region(int bubble = 0, int gap = 70);
    camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b1);
    camera_play(-1, bubble, gap);
  endtask

  task automatic camera_random(int bubble = 0, int gap = 70);
    region_random();
    camera_region(bubble, gap);
  endtask

  // Capture a low-contrast reference with a swap, then measure a moved copy.
  task automatic tracker_low_contrast(int index, int bubble = 0);
    real amplitude = 2.0 + index % 5;
    real period_x = 9.0 + index % 6;
    real period_y = 10.0 + (index * 7) % 5;
    real phase = 0.7 * index;
    real shift_x = random_range(-21, 21) / 16.0;
    real shift_y = random_range(-21, 21) / 16.0;
    command(CMD_SWAP);
    settle();
    region_low_contrast(amplitude, period_x, period_y, phase, 0.0, 0.0);
    camera_region(bubble);
    region_low_contrast(amplitude, period_x, period_y, phase, shift_x, shift_y);
    camera_region(bubble);
    if (expected_result_mode != 0) fail($sformatf("low-contrast pair %0d: result not sent", index));
    check_result($sformatf("low-contrast pair %0d", index));
  endtask

  // Capture case R with a swap, then measure case L against it.
  task automatic tracker_case(int index, int bubble = 0);
    logic [31:0] expected;
    command(CMD_SWAP);
    settle();
    region_from_case(index, 1'b0);
    camera_region(bubble);
    region_from_case(index, 1'b1);
    camera_region(bubble);
    expected = tracker_vectors[1 + index * 1569 + 2 * REGION_PIXELS] | 32'h0002_0000;
    if (expected_result_mode != 0 || expected_result !== expected)
      fail($sformatf("tracker case %0d: bench result %08h (mode %0d), case gives %08h", index, expected_result,
                     expected_result_mode, expected));
    check_result($sformatf("tracker case %0d", index));
  endtask

  //--------------------------------------------------------------------------
  // Reference self-check
  //--------------------------------------------------------------------------

  task automatic load_vectors();
    $readmemh("tests/cases/demod_cases.mem", demod_vectors);
    $readmemh("tests/cases/tracker_cases.mem", tracker_vectors);
    demod_cases = int'(demod_vectors[0]);
    tracker_cases = int'(tracker_vectors[0]);
    if (demod_cases <= 0 || demod_cases > 64 || $isunknown(demod_vectors[0]))
      fail("demod_cases.mem missing or malformed");
    if (tracker_cases <= 0 || tracker_cases > 32 || $isunknown(tracker_vectors[0]))
      fail("tracker_cases.mem missing or malformed");
    for (int c = 0; c < demod_cases; c++) begin
      logic signed [17:0] row [4];
      int unsigned sums [4];
      for (int k = 0; k < 4; k++) sums[k] = demod_vectors[1 + c * 24 + 16 + k];
      for (int s = 0; s < 4; s++) begin
        int value;
        for (int k = 0; k < 4; k++) row[k] = demod_vectors[1 + c * 24 + 4 * s + k][17:0];
        value = stokes_value(row, sums);
        if (value != int'(demod_vectors[1 + c * 24 + 20 + s]))
          fail($sformatf("demod case %0d value %0d: bench arithmetic %0d, case %0d", c, s, value,
                         $signed(demod_vectors[1 + c * 24 + 20 + s])));
      end
    end
    for (int c = 0; c < tracker_cases; c++) begin
      int r [REGION_PIXELS];
      int l [REGION_PIXELS];
      logic [31:0] word;
      for (int i = 0; i < REGION_PIXELS; i++) begin
        r[i] = int'(tracker_vectors[1 + c * 1569 + i]);
        l[i] = int'(tracker_vectors[1 + c * 1569 + REGION_PIXELS + i]);
      end
      word = track_word(r, l, patch_size);
      if (word !== tracker_vectors[1 + c * 1569 + 2 * REGION_PIXELS])
        fail($sformatf("tracker case %0d: bench arithmetic %08h, case %08h", c, word,
                       tracker_vectors[1 + c * 1569 + 2 * REGION_PIXELS]));
    end
    note($sformatf("%0d demodulation and %0d tracker cases agree with the bench arithmetic", demod_cases, tracker_cases));
  endtask

  //--------------------------------------------------------------------------
  // Runs
  //--------------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "axi": run_axi();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "reset_sweep": run_reset_sweep();
      "tracker": run_tracker();
      "config": run_config();
      "frames": run_frames();
      "frame_errors": run_frame_errors();
      "schedule": run_schedule();
      "full_n16": run_full_n16();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    read_value(ADDR_ID, id);
    if (id[31:8] !== 24'h504441) fail($sformatf("ID reads %08h", id));
    lanes = int'(id[7:0]);
    if (lanes != 2 && lanes != 4) begin
      fail($sformatf("ID gives %0d lanes", lanes));
      lanes = 4;
    end
  endtask

  task automatic configure_map(int matrix_case, int frames, int idle);
    logic signed [17:0] matrix [16];
    case_matrix(matrix_case, matrix);
    load_matrix(matrix);
    write_ok(ADDR_NFRAMES, 32'(frames));
    write_ok(ADDR_IDLE, 32'(idle));
    apply();
    design_case(matrix_case, frames);
  endtask

  //--------------------------------------------------------------------------
  // workload: one map at N = 2 with stokes_ready high, tracker frames alongside
  //--------------------------------------------------------------------------

  int camera_pause = 0;

  bit traffic_stop = 1'b0;
  bit camera_hold = 1'b0;
  bit tracker_paused = 1'b0;

  task automatic pause_tracker();
    camera_hold = 1'b1;
    while (!tracker_paused) flag_wait();
  endtask

  // Configuration at awkward moments of the sustained run: matrix writes
  // without apply and axi_rst_n in the accumulation, then an apply deferred
  // in DEMOD. The camera loop pauses, so that the AXI reset cuts none of its
  // transfers.
  task automatic workload_frame_one();
    pause_tracker();
    note("matrix writes without apply, then axi_rst_n");
    for (int i = 0; i < 16; i++) write_ok(ADDR_MATRIX + 8'(4 * i), matrix_word(18'(random_word())));
    reset_at_phase(1'b0, 1'b1, random_range(0, 1));
    read_expect(ADDR_NFRAMES, 32'(reg_nframes), 32'hFFFF_FFFF, "first read after axi_rst_n");
    check_configuration("after axi_rst_n");
    check_status("after axi_rst_n");
    camera_hold = 1'b0;
  endtask

  task automatic workload_demod();
    logic signed [17:0] matrix [16];
    pause_tracker();
    note("apply deferred in DEMOD, refusals, axi_rst_n");
    check_status("DEMOD");
    command(CMD_START);
    case_matrix(19, matrix);
    load_matrix(matrix);
    write_ok(ADDR_NFRAMES, 32'd2);
    command(CMD_APPLY);
    settle();
    check_status("deferred apply", 1'b1);
    write_expect(ADDR_MATRIX + 8'h08, 32'h0000_1234, SLVERR, "MATRIX write while APPLY_BUSY");
    write_expect(ADDR_NFRAMES, 32'd3, SLVERR, "NFRAMES write while APPLY_BUSY");
    write_expect(ADDR_PATCH, 32'h0010_0010, SLVERR, "PATCH write while APPLY_BUSY");
    write_expect(ADDR_IDLE, 32'd2000, SLVERR, "IDLE write while APPLY_BUSY");
    write_expect(ADDR_CMD, CMD_APPLY, SLVERR, "APPLY while APPLY_BUSY");
    reset_at_phase(1'b0, 1'b1, random_range(0, 1));
    settle();
    check_status("deferred apply after axi_rst_n", 1'b1);
    write_expect(ADDR_MATRIX, 32'h0000_0001, SLVERR, "MATRIX write while APPLY_BUSY after axi_rst_n");
    check_configuration("deferred apply after axi_rst_n");
    camera_hold = 1'b0;
  endtask

  // Read DISCARDS just before the count of the frame in progress shows, then after. The frame runs
  // without a pause, so its last pixel is transferred a fixed number of cycles after the marker.
  task automatic discard_timing();
    logic [31:0] previous;
    logic [31:0] timed;
    logic [31:0] current;
    longint first;
    longint marker;
    while (source_position < source_end - 50000) @(negedge clk);
    pause_tracker();
    read_value(ADDR_DISCARDS, previous);
    while (source_position < source_end - 32) @(negedge clk);
    marker = cycle;
    read_in_cycle(ADDR_DISCARDS, marker + 40, timed, first);
    frame_wait();
    settle();
    read_value(ADDR_DISCARDS, current);
    status_window("DISCARDS", first - (frame_end_cycle + 2), timed, previous, current);
    if (first - (frame_end_cycle + 2) > 7)
      fail("the timed DISCARDS read came after the cycles that must show the earlier value");
    camera_hold = 1'b0;
  endtask

  // Read FRAMES just before the count of the frame in progress shows, then after, as for DISCARDS
  task automatic frames_timing();
    logic [31:0] previous;
    logic [31:0] timed;
    logic [31:0] current;
    longint first;
    longint marker;
    while (source_position < source_end - 50000) @(negedge clk);
    pause_tracker();
    read_value(ADDR_FRAMES, previous);
    while (source_position < source_end - 32) @(negedge clk);
    marker = cycle;
    read_in_cycle(ADDR_FRAMES, marker + 40, timed, first);
    frame_wait();
    settle();
    read_value(ADDR_FRAMES, current);
    status_window("FRAMES", first - (frame_end_cycle + 2), timed, previous, current);
    if (first - (frame_end_cycle + 2) > 7)
      fail("the timed FRAMES read came after the cycles that must show the earlier value");
    camera_hold = 1'b0;
  endtask

  // Check the map and read MAPS just before its count shows, then after. The last words stream
  // without a pause, so the transfer of the last one is a fixed number of cycles after the marker.
  task automatic maps_timing();
    logic [31:0] previous;
    logic [31:0] timed;
    logic [31:0] current;
    longint first;
    longint marker;
    pause_tracker();
    read_value(ADDR_MAPS, previous);
    fork
      expect_map();
      begin
        // The count changes 2 cycles after the end pause at two lanes and 3 at four. Aim the read 7 cycles after
        // the change at two lanes and 6 at four, since a read lands on an axi_clk edge and may come a cycle late.
        while (map_index < end_pause_word) flag_wait();
        marker = cycle;
        read_in_cycle(ADDR_MAPS, marker + end_pause_cycles + 9, timed, first);
      end
    join
    settle();
    read_value(ADDR_MAPS, current);
    status_window("MAPS", first - (map_last_cycle + 1), timed, previous, current);
    if (first - (map_last_cycle + 1) > 7)
      fail("the timed MAPS read came after the cycles that must show the earlier value");
    camera_hold = 1'b0;
  endtask

  task automatic run_workload();
    bit detector_done = 1'b0;
    int pairs = 0;
    int cycles;
    int rate_cycles;
    int words_after;
    watchdog_cycles = 10_500_000;
    power_on();
    read_lanes();
    // Start the end pause so that the map's last two words wait in the output stage, the last one in its spare
    // entry. At four lanes the last word reaches the stage one word sooner, so the pause starts a word earlier.
    // It also lasts a cycle longer there, so that the spare entry holds the last word for an even count of
    // cycles at both lane counts and a flag that turned over in every cycle of the wait would show.
    end_pause_word = lanes == 4 ? MAP_WORDS - 3 : MAP_WORDS - 2;
    end_pause_cycles = lanes == 4 ? STOKES_END_PAUSE + 1 : STOKES_END_PAUSE;
    // Take the case of dense coefficients of both signs, so that every partial product of the lanes'
    // multipliers sees data in the map.
    configure_map(40, 2, 10000);
    patch_set(5, 4, 34, 33);
    command(CMD_START);
    settle();
    check_status("after START");
    camera_hold = 1'b0;
    fork
      begin
        for (int f = 0; f < 2; f++)
          for (int s = 0; s < 4; s++) begin
            note($sformatf("detector frame %0d of state %0d", f + 1, s));
            frame_start(s, KIND_DESIGNED, FRAME_PIXELS, 1'b1, 0, 0, 12'd0, f, 2);
            if (f == 0 && s == 1) begin
              clk_wait(200000);
              workload_frame_one();
            end
            if (f == 1 && s == 3) frame_chain(0, 1);
            if (f == 1 && s == 2) begin
              note("second frame of state 2, FRAMES read as it counts the frame");
              frames_timing();
            end
            frame_wait();
            if (f == 1 && s == 0) begin
              note("third frame of state 0 at 4095, discarded, DISCARDS read as it counts the frame");
              frame_start(0, KIND_CONSTANT, FRAME_PIXELS, 1'b1, 0, 0, 12'd4095);
              discard_timing();
            end
          end
        check_case_bins();
        clk_wait(2);
        if (!held_pixel) fail("the pixel after the closing one was not taken before pix_ready fell");
        note("map closed, reading out; the next frame's first pixel is held");
        clk_wait(100);
        workload_demod();
        // A pause at two lanes fills the output stage's spare entry and leaves the map its time.
        if (lanes == 2) stokes_pause(MAP_WORDS / 2, STOKES_PAUSE);
        // A pause with the last two words waiting puts the last one in the spare entry, and MAPS is read
        // as the map's end counts.
        note("MAPS read as it counts the map");
        fork
          stokes_pause(end_pause_word, end_pause_cycles);
          maps_timing();
        join

        // Continue the held frame without pix_sof, so that a lost held pixel shows as stray pixels.
        note("the held frame goes on after the map");
        frame_send(0, KIND_RANDOM, 15, 1'b0, 1);
        pause_tracker();
        wait_apply_done();
        check_status("held frame after the map");
        check_errors("held frame after the map");
        camera_hold = 1'b0;

        // The idle count starts again after the held frame's last pixel, so
        // the frame ends IDLE cycles after that and the next pix_sof finds
        // no frame in progress.
        note("detector pause after the map, then a new frame");
        clk_wait(core_idle + 100);
        if (frame_open) fail("the model kept the held frame open through the pause after the map");
        frame_send(1, KIND_RANDOM, 2048);
        detector_done = 1'b1;
      end
      begin
        while (!detector_done) begin
          tracker_paused = camera_hold;
          while (camera_hold && !detector_done) flag_wait();
          tracker_paused = 1'b0;
          if (detector_done) break;
          tracker_case(pairs % tracker_cases);
          clk_wait(camera_pause);
          pairs++;
          if (pairs % 200 == 0) note($sformatf("%0d tracker case pairs", pairs));
        end
      end
    join
    // Count the last two words at the stated rate, since the pause at the end holds them back.
    // Check the rate up to the last two words, which the pause at the end may hold back by its length
    words_after = MAP_WORDS - end_pause_word;
    rate_cycles = int'(map_before_end_cycle - map_first_cycle + 1) + (lanes == 4 ? words_after : 2 * words_after);
    cycles = int'(map_last_cycle - map_first_cycle + 1);
    note($sformatf("last word %0d cycles after word %0d, with stokes_ready low for %0d of them",
                   map_last_cycle - map_before_end_cycle, end_pause_word - 1, end_pause_cycles));
    if (rate_cycles != (lanes == 4 ? MAP_WORDS : 2 * MAP_WORDS - 1))
      fail($sformatf("map took %0d cycles to word %0d with stokes_ready high%s, %0d expected at %0d lanes",
                     rate_cycles - (lanes == 4 ? words_after : 2 * words_after), end_pause_word - 1,
                     lanes == 2 ? " but for the pause" : "",
                     (lanes == 4 ? MAP_WORDS : 2 * MAP_WORDS - 1) - (lanes == 4 ? words_after : 2 * words_after),
                     lanes));
    if (cycles < rate_cycles || cycles > rate_cycles + end_pause_cycles)
      fail($sformatf("map took %0d cycles, more than the pause at its end explains", cycles));
    $display("FIGURE demod_cycles %0d", cycles);
    if (cycles > 43750) fail("map exceeds the 43,750-cycle gap");
    $display("FIGURE tracker_latency %0d", latency_max);
    if (latency_count < 2 * tracker_cases) fail($sformatf("only %0d mirror shifts", latency_count));
    note($sformatf("%0d tracker case pairs, latency %0d on all %0d shifts", pairs, latency_first, latency_count));
    wait_apply_done();
    settle();
    check_status("after the map");
    check_errors("after the map");
    check_counters("after the map");
    check_configuration("after the map");
  endtask

  //--------------------------------------------------------------------------
  // axi: register map, responses, refusals
  //--------------------------------------------------------------------------

  task automatic run_axi();
    logic [31:0] value;
    int resp;
    int responses_before;
    int unmapped [8] = '{8'h1C, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h80, 8'hA4, 8'hFC};
    int read_only [6] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMES, ADDR_DISCARDS, ADDR_MAPS, ADDR_TRK_RESULT};
    logic signed [17:0] extremes [6] = '{18'h1FFFF, 18'h20000, 18'h3FFFF, 18'h00001, 18'h00000, 18'h10000};
    watchdog_cycles = 200_000;
    power_on();
    read_lanes();

    note("reset values");
    check_reset_registers("after reset");
    check_status("after reset");
    read_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR reset value");
    read_expect(ADDR_TRK_RESULT, 32'd0, 32'hFFFF_FFFF, "TRK_RESULT reset value");
    read_expect(ADDR_CMD, 32'd0, 32'hFFFF_FFFF, "CMD reads 0");
    foreach (unmapped[i]) read_expect(8'(unmapped[i]), 32'd0, 32'hFFFF_FFFF, "unmapped address");

    note("back-to-back reads and writes with ready held high");
    responses_before = b_count;
    for (int i = 0; i < 16; i++) write_ok(ADDR_MATRIX + 8'(4 * i), matrix_word(18'(random_word())));
    if (b_count - responses_before != 16) fail($sformatf("16 writes gave %0d responses", b_count - responses_before));
    responses_before = r_count;
    for (int i = 0; i < 16; i++)
      read_expect(ADDR_MATRIX + 8'(4 * i), matrix_word(reg_matrix[i]), 32'hFFFF_FFFF, "matrix read-back");
    if (r_count - responses_before != 16) fail($sformatf("16 reads gave %0d responses", r_count - responses_before));

    note("matrix sign extension and low address bits");
    foreach (extremes[i]) begin
      int index = random_range(0, 15);
      write_ok(ADDR_MATRIX + 8'(4 * index) + 8'(random_range(0, 3)), {14'd0, extremes[i]});
      read_expect(ADDR_MATRIX + 8'(4 * index) + 8'(random_range(0, 3)), matrix_word(extremes[i]), 32'hFFFF_FFFF,
                  "matrix sign extension");
    end

    note("byte strobes ignored, channel order free");
    for (int i = 0; i < 40; i++) begin
      int choice = random_range(0, 3);
      logic [31:0] data;
      logic [7:0] address;
      case (choice)
        0: begin address = ADDR_NFRAMES; data = 32'(random_range(1, 16)); end
        1: begin address = ADDR_PATCH; data = {6'd0, 10'(random_range(2, 998)), 6'd0, 10'(random_range(2, 998))}; end
        2: begin address = ADDR_IDLE; data = 32'(random_range(16, 65535)); end
        default: begin address = ADDR_MATRIX + 8'(4 * random_range(0, 15)); data = matrix_word(18'(random_word())); end
      endcase
      axi_access(1'b1, address, data, resp, value, 4'(random_word()), random_range(0, 3), random_range(0, 3));
      if (resp != OKAY) fail($sformatf("write of %08h to %02h refused", data, address));
    end
    check_configuration("after strobed writes");

    note("range refusals");
    write_ok(ADDR_NFRAMES, 32'd7);
    write_ok(ADDR_PATCH, 32'h0064_00C8);
    write_ok(ADDR_IDLE, 32'd500);
    write_expect(ADDR_NFRAMES, 32'd0, SLVERR, "NFRAMES 0");
    write_expect(ADDR_NFRAMES, 32'd17, SLVERR, "NFRAMES 17");
    write_expect(ADDR_NFRAMES, 32'd31, SLVERR, "NFRAMES 31");
    write_expect(ADDR_PATCH, 32'h0064_0001, SLVERR, "PATCH column 1");
    write_expect(ADDR_PATCH, 32'h0064_0000, SLVERR, "PATCH column 0");
    write_expect(ADDR_PATCH, 32'h0064_03E7, SLVERR, "PATCH column 999");
    write_expect(ADDR_PATCH, 32'h0064_03FF, SLVERR, "PATCH column 1023");
    write_expect(ADDR_PATCH, 32'h0001_0064, SLVERR, "PATCH row 1");
    write_expect(ADDR_PATCH, 32'h03E7_0064, SLVERR, "PATCH row 999");
    write_expect(ADDR_IDLE, 32'd15, SLVERR, "IDLE 15");
    write_expect(ADDR_IDLE, 32'd0, SLVERR, "IDLE 0");
    check_configuration("after refusals");
    write_ok(ADDR_NFRAMES, 32'd16);
    write_ok(ADDR_NFRAMES, 32'd1);
    write_ok(ADDR_PATCH, 32'h03E6_03E6);
    write_ok(ADDR_PATCH, 32'h0002_03E6);
    write_ok(ADDR_PATCH, 32'h03E6_0002);
    write_ok(ADDR_IDLE, 32'd16);
    write_ok(ADDR_IDLE, 32'd65535);
    check_configuration("after edge values");

    note("bits outside the fields");
    write_ok(ADDR_MATRIX + 8'(4 * 15), 32'h5556_AAAA);
    write_ok(ADDR_MATRIX, 32'hFFFD_5555);
    write_ok(ADDR_NFRAMES, 32'hFFFF_FFE3);
    write_ok(ADDR_PATCH, 32'hFC64_FCC8);
    write_ok(ADDR_IDLE, 32'hFFFF_01F4);
    check_configuration("after writes with bits outside the fields");
    write_ok(ADDR_NFRAMES, 32'h0000_0021);
    write_expect(ADDR_NFRAMES, 32'h0000_0020, SLVERR, "NFRAMES 0 with bit 5 set");
    write_expect(ADDR_NFRAMES, 32'hFFFF_FFF1, SLVERR, "NFRAMES 17 with bits 31:5 set");
    write_expect(ADDR_PATCH, 32'hFC64_FC01, SLVERR, "PATCH column 1 with bits outside the fields set");
    write_expect(ADDR_PATCH, 32'hFC64_FFE7, SLVERR, "PATCH column 999 with bits outside the fields set");
    write_expect(ADDR_PATCH, 32'hFC01_FCC8, SLVERR, "PATCH row 1 with bits outside the fields set");
    write_expect(ADDR_PATCH, 32'hFFE7_FCC8, SLVERR, "PATCH row 999 with bits outside the fields set");
    write_expect(ADDR_IDLE, 32'hFFFF_000F, SLVERR, "IDLE 15 with bits 31:16 set");
    write_expect(ADDR_IDLE, 32'h0001_0000, SLVERR, "IDLE 0 with bit 16 set");
    check_configuration("after refusals with bits outside the fields");

    note("read-only and unmapped writes");
    foreach (read_only[i]) begin
      read_value(8'(read_only[i]), value);
      write_ok(8'(read_only[i]), ~value);
      read_expect(8'(read_only[i]), value, read_only[i] == ADDR_STATUS ? 32'h0000_00F3 : 32'hFFFF_FFFF,
                  "read-only register after a write");
    end
    foreach (unmapped[i]) begin
      write_ok(8'(unmapped[i]), 32'hFFFF_FFFF);
      read_expect(8'(unmapped[i]), 32'd0, 32'hFFFF_FFFF, "unmapped address after a write");
    end
    check_configuration("after read-only writes");

    note("ERROR write-one-to-clear");
    frame_send(0, KIND_RANDOM, 3, 1'b0);
    settle();
    check_errors("after stray pixels", 1'b0);
    write_ok(ADDR_ERROR, 32'h0000_001D);
    check_errors("after clearing other bits", 1'b0);
    write_ok(ADDR_ERROR, 32'hFFFF_FFE0);
    check_errors("after a write of bits above the field", 1'b0);
    write_ok(ADDR_ERROR, 32'h0000_0002);
    check_errors("after clearing STRAY", 1'b0);
    read_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR cleared");

    note("stray pixels, a cut region and a refused swap, cleared bit by bit");
    frame_send(0, KIND_RANDOM, 2, 1'b0);
    command(CMD_SWAP);
    camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b0);
    camera_play(12 * 28, 0, 80);
    camera_random(0, 64);
    if (expected_error != (ERR_STRAY | ERR_REGION_CUT | ERR_SWAP_REFUSED)) fail("the model expected other error bits than STRAY, REGION_CUT and SWAP_REFUSED");
    check_errors("three bits set", 1'b0);
    write_ok(ADDR_ERROR, 32'hFFFF_FFE0 | ERR_REGION_CUT);
    check_errors("after clearing REGION_CUT", 1'b0);
    write_ok(ADDR_ERROR, ERR_EARLY_SOF | ERR_GAP);
    check_errors("after clearing bits that are not set", 1'b0);
    write_ok(ADDR_ERROR, ERR_STRAY | ERR_SWAP_REFUSED);
    check_errors("after clearing the rest", 1'b0);
    read_expect(ADDR_ERROR, 32'd0, 32'hFFFF_FFFF, "ERROR cleared again");

    note("SWAP and START refused with APPLY while APPLY_BUSY, the core in ALIGN");
    write_ok(ADDR_IDLE, 32'd20000);
    frame_send(0, KIND_RANDOM, 1, 1'b0);
    write_ok(ADDR_CMD, CMD_APPLY);
    write_expect(ADDR_CMD, CMD_APPLY | CMD_SWAP | CMD_START, SLVERR, "APPLY, SWAP and START while APPLY_BUSY");
    wait_apply_done();
    check_status("after a refused SWAP and START");
    check_errors("after a refused SWAP and START");

    note("a write right after APPLY");
    write_ok(ADDR_IDLE, 32'd300);
    write_ok(ADDR_CMD, CMD_APPLY);
    reg_write(ADDR_IDLE, 32'd900, resp);
    if (resp != OKAY && resp != SLVERR) fail($sformatf("IDLE write during apply gave %0d", resp));
    read_expect(ADDR_IDLE, resp == OKAY ? 32'd900 : 32'd300, 32'hFFFF_FFFF, "IDLE after a write during apply");
    wait_apply_done();
    idle_expect(300, "copy taken at APPLY");
    write_ok(ADDR_CMD, CMD_APPLY);
    write_expect(ADDR_CMD, CMD_APPLY, SLVERR, "APPLY while APPLY_BUSY");
    wait_apply_done();
    idle_expect(resp == OKAY ? 900 : 300, "second apply");
    check_status("after applies");

    note("command bits above the field");
    write_ok(ADDR_CMD, 32'hFFFF_FFF8);
    write_ok(ADDR_IDLE, 32'hFFFF_0100);
    write_ok(ADDR_CMD, 32'hFFFF_FFF9);
    write_expect(ADDR_CMD, 32'h0000_0009, SLVERR, "APPLY with bit 3 while APPLY_BUSY");
    wait_apply_done();
    idle_expect(256, "IDLE written with bits above its field");
    check_status("after commands with bits above the field");

    note("back-to-back commands: SWAP, SWAP, APPLY, SWAP, then one full region");
    patch_set(3, 3, 30, 30);
    command(CMD_SWAP);
    command(CMD_SWAP);
    command(CMD_APPLY);
    command(CMD_SWAP);
    wait_apply_done();
    check_status("after back-to-back commands");
    camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b1);
    camera_play(-1, 0, 100);
    check_status("after the region that ends the pending swap");
    check_errors("after the region that ends the pending swap");
    if (swaps_done != 1) fail($sformatf("back-to-back SWAPs: %0d swaps at the region's end, expected 1", swaps_done));

    note("random response stalls");
    bready_mode = 2;
    rready_mode = 2;
    for (int i = 0; i < 60; i++) begin
      int index = random_range(0, 15);
      if (random_word() % 2 == 0) begin
        logic [31:0] data = matrix_word(18'(random_word()));
        axi_access(1'b1, ADDR_MATRIX + 8'(4 * index), data, resp, value, 4'hF, random_range(0, 2), random_range(0, 2));
        if (resp != OKAY) fail("matrix write refused under stalls");
      end else begin
        read_expect(ADDR_MATRIX + 8'(4 * index), matrix_word(reg_matrix[index]), 32'hFFFF_FFFF, "read under stalls");
      end
    end
    bready_mode = 1;
    rready_mode = 1;
    check_configuration("after stalls");
    check_errors("at the end");
    check_counters("at the end");
  endtask

  //--------------------------------------------------------------------------
  // Traffic used by the reset runs
  //--------------------------------------------------------------------------


  task automatic camera_traffic();
    while (!traffic_stop) begin
      while (camera_hold && !traffic_stop) flag_wait();
      if (traffic_stop) break;
      camera_random(random_range(0, 1) * 10, random_range(70, 200));
    end
  endtask

  task automatic read_traffic();
    logic [31:0] value;
    int resp;
    while (!traffic_stop) begin
      reg_read(8'(4 * random_range(0, 31)), value, resp);
      axi_wait(random_range(0, 20));
    end
  endtask

  // Prepare the core: odd counts of applies, swaps and starts, a live reference
  // and the accumulation in ACCUM.
  task automatic prepare_core(int idle);
    write_ok(ADDR_IDLE, 32'(idle));
    patch_set(6, 5, 36, 34);
    command(CMD_SWAP);
    settle();
    camera_random();
    camera_random();
    command(CMD_START);
    settle();
    check_status("prepared");
  endtask

  task automatic check_clean_core(string where);
    wait_core_ready();
    settle();
    check_reset_registers(where);
    check_status(where);
    check_errors(where);
  endtask

  //--------------------------------------------------------------------------
  // reset_core: rst_n alone in mid-traffic, minimum length, first access after
  //--------------------------------------------------------------------------

  task automatic run_reset_core();
    int resp;
    int refused;
    logic [31:0] value;
    watchdog_cycles = 600_000;
    power_on();
    read_lanes();
    check_reset_registers("after power-on");
    check_status("after power-on");

    for (int round = 0; round < 4; round++) begin
      int phase = random_range(0, 1);
      prepare_core(20000);
      note($sformatf("round %0d: traffic, then rst_n alone in axi_clk phase %0d", round, phase));
      traffic_stop = 1'b0;
      camera_hold = 1'b0;
      frame_start(round % 4, KIND_RANDOM, FRAME_PIXELS, 1'b1, 0, 5);
      fork
        camera_traffic();
        read_traffic();
      join_none
      clk_wait(random_range(2000, 12000));
      camera_hold = 1'b1;
      if (round % 2 == 1) begin
        // a new frame and a command offered from the first cycle after release
        frame_stop();
        fork
          reset_at_phase(1'b1, 1'b0, phase);
          begin
            while (rst_n) @(rst_n);
            frame_start(1, KIND_RANDOM, 8 * 1024);
          end
        join
        traffic_stop = 1'b1;
        reg_write(ADDR_CMD, CMD_START, resp);
        note($sformatf("START in the first cycle after release: response %0d", resp));
      end else begin
        reset_at_phase(1'b1, 1'b0, phase);
        traffic_stop = 1'b1;
      end
      while (camera_busy) flag_wait();
      clk_wait(random_range(100, 2000));
      frame_stop();
      check_clean_core($sformatf("round %0d after rst_n", round));
      check_counters($sformatf("round %0d after rst_n", round));
      if (round % 2 == 1) begin
        // wait for the boundary of the reset IDLE, 32768 cycles
        clk_wait(33000);
        check_status($sformatf("round %0d after the reset IDLE", round));
      end
      note("no command appears: camera frames, then status");
      camera_random();
      camera_random();
      settle();
      check_status($sformatf("round %0d after frames", round));
      check_errors($sformatf("round %0d after frames", round));
    end

    note("writes while the core is in reset");
    fork
      reset_pulse(1'b1, 1'b0, 400);
      begin
        clk_wait(12);
        write_expect(ADDR_NFRAMES, 32'd4, SLVERR, "NFRAMES write in core reset");
        write_expect(ADDR_MATRIX, 32'd4, SLVERR, "MATRIX write in core reset");
        write_expect(ADDR_CMD, CMD_SWAP, SLVERR, "CMD write in core reset");
        write_expect(ADDR_ERROR, 32'h1F, SLVERR, "ERROR write in core reset");
        read_expect(ADDR_NFRAMES, 32'd1, 32'hFFFF_FFFF, "NFRAMES read in core reset");
        read_value(ADDR_STATUS, value);
        if (value[0]) fail("CORE_READY high in core reset");
      end
    join
    check_clean_core("after the long reset");

    // A refused write to ERROR changes nothing, also when it ends just
    // after release: the stray pixel taken at release must still show.
    refused = 0;
    for (int lead = 0; lead < MIN_RESET; lead++) begin
      note($sformatf("ERROR write started %0d cycles before rst_n rises, a stray pixel at release", lead));
      fork
        reset_at_phase(1'b1, 1'b0, lead % 2);
        begin
          while (rst_n) @(rst_n);
          clk_wait(MIN_RESET - lead);
          reg_write(ADDR_ERROR, 32'h1F, resp);
        end
        begin
          while (rst_n) @(rst_n);
          while (!rst_n) @(rst_n);
          frame_send(0, KIND_RANDOM, 1, 1'b0);
        end
      join
      if (resp == SLVERR) refused++;
      wait_core_ready();
      check_errors($sformatf("ERROR write %0d cycles before release", lead));
      check_status($sformatf("ERROR write %0d cycles before release", lead));
    end
    note($sformatf("%0d of %0d of these writes refused", refused, MIN_RESET));
    if (refused == 0) fail("no ERROR write was refused around the release");

    note("rst_n in the cycle of a mirror shift, with pix_ready high");
    prepare_core(20000);
    fork
      camera_random();
      begin
        for (int i = 0; i < 4000; i++) begin
          @(posedge clk);
          #0.1;
          if (mir_valid) break;
        end
        if (mir_valid !== 1'b1 || pix_ready !== 1'b1) fail("no mirror shift came with pix_ready high");
        reset_pulse(1'b1, 1'b0);
      end
    join
    check_clean_core("after rst_n in a mirror shift");
    check_counters("after rst_n in a mirror shift");

    // With scan_mode high the release skips the synchronizer, and scan_en low keeps the block functional
    for (int mode = 0; mode < 2; mode++) begin
      int edges = 0;
      note($sformatf("rst_n with scan_mode %0d and scan_en low: the edge at which pix_ready rises", mode));
      scan_mode = mode[0];
      reset_at_phase(1'b1, 1'b0, mode);
      while (edges < 10) begin
        @(posedge clk);
        #0.1;
        edges++;
        if (pix_ready) break;
      end
      if (edges != (mode == 1 ? 1 : 3))
        fail($sformatf("pix_ready rose at clk edge %0d after rst_n with scan_mode %0d, expected %0d", edges, mode,
                       mode == 1 ? 1 : 3));
      wait_core_ready();
      scan_mode = 1'b0;
      check_clean_core($sformatf("after rst_n with scan_mode %0d", mode));
    end
  endtask

  //--------------------------------------------------------------------------
  // reset_axi: axi_rst_n alone in mid-traffic
  //--------------------------------------------------------------------------

  task automatic run_reset_axi();
    int resp;
    logic [31:0] value;
    int measured;
    watchdog_cycles = 500_000;
    power_on();
    read_lanes();
    prepare_core(60000);
    frame_send(0, KIND_RANDOM, 1, 1'b0);
    settle();
    check_errors("stray pixel puts the core in ALIGN");

    // register file differs from the core copies, so a spurious apply shows
    write_ok(ADDR_IDLE, 32'd100);
    write_ok(ADDR_PATCH, 32'h0008_000A);
    write_ok(ADDR_NFRAMES, 32'd5);
    check_status("before the AXI resets");

    for (int round = 0; round < 6; round++) begin
      int phase = random_range(0, 1);
      int delay = random_range(0, 6);
      int index = random_range(0, 15);
      logic [31:0] data = matrix_word(18'(random_word()));
      note($sformatf("round %0d: axi_rst_n alone, %0d axi cycles into a transfer", round, delay));
      frame_send(0, KIND_RANDOM, 1, 1'b0);
      traffic_stop = 1'b0;
      camera_hold = 1'b0;
      fork
        camera_traffic();
      join_none
      clk_wait(random_range(500, 3000));
      fork
        begin
          if (round % 2 == 0) reg_write(ADDR_MATRIX + 8'(4 * index), data, resp);
          else reg_read(ADDR_NFRAMES, value, resp);
        end
        begin
          axi_wait(delay);
          reset_at_phase(1'b0, 1'b1, phase);
        end
      join
      // first access in the first cycle after release
      read_expect(ADDR_NFRAMES, 32'd5, 32'hFFFF_FFFF, "first read after axi_rst_n");
      if (round % 2 == 0) begin
        read_value(ADDR_MATRIX + 8'(4 * index), value);
        if (resp == LOST && value == data) reg_matrix[index] = data[17:0];
        if (value !== matrix_word(reg_matrix[index]))
          fail($sformatf("matrix %0d reads %08h after a cut write of %08h", index, value, data));
      end
      clk_wait(400);
      traffic_stop = 1'b1;
      while (camera_busy) flag_wait();
      check_configuration($sformatf("round %0d", round));
      check_status($sformatf("round %0d", round));
      check_errors($sformatf("round %0d", round), 1'b0);
      check_counters($sformatf("round %0d", round));
    end

    note("axi_rst_n with a read response waiting for rready");
    rready_mode = 0;
    axi_wait(2);
    fork
      reg_read(ADDR_NFRAMES, value, resp);
      begin
        // rvalid reads low at the edge that sets it, so the loop ends one edge after it rises
        do @(posedge axi_clk); while (!s_axi_rvalid);
        #0.5;
        if (s_axi_rvalid !== 1'b1) fail("read response not held with rready low");
        reset_pulse(1'b0, 1'b1);
      end
    join
    rready_mode = 1;
    if (resp != LOST) fail($sformatf("read cut by axi_rst_n answered %0d", resp));
    read_expect(ADDR_NFRAMES, 32'd5, 32'hFFFF_FFFF, "first read after a cut read");

    note("axi_rst_n with a write response waiting for bready");
    bready_mode = 0;
    axi_wait(2);
    fork
      reg_write(8'h30, 32'hFFFF_FFFF, resp);
      begin
        // bvalid reads low at the edge that sets it, so the loop ends one edge after it rises
        do @(posedge axi_clk); while (!s_axi_bvalid);
        #0.5;
        if (s_axi_bvalid !== 1'b1) fail("write response not held with bready low");
        reset_pulse(1'b0, 1'b1);
      end
    join
    bready_mode = 1;
    if (resp != LOST) fail($sformatf("write cut by axi_rst_n answered %0d", resp));
    read_expect(8'h30, 32'd0, 32'hFFFF_FFFF, "unmapped address after a cut write");
    check_configuration("after the cut responses");

    note("axi_rst_n with a refused write response waiting for bready");
    bready_mode = 0;
    axi_wait(2);
    fork
      reg_write(ADDR_NFRAMES, 32'h0000_0020, resp);
      begin
        wait (s_axi_bvalid);
        @(posedge axi_clk);
        #0.5;
        if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'(SLVERR))
          fail($sformatf("refused write response not held: bvalid %b, bresp %0d", s_axi_bvalid, s_axi_bresp));
        reset_pulse(1'b0, 1'b1);
      end
    join
    bready_mode = 1;
    if (resp != LOST) fail($sformatf("refused write cut by axi_rst_n answered %0d", resp));
    write_ok(ADDR_NFRAMES, 32'd6);
    read_expect(ADDR_NFRAMES, 32'd6, 32'hFFFF_FFFF, "first write after a cut refused write");

    // A configuration write takes effect when its response is raised, so the
    // cut response leaves the new value in the register.
    note("axi_rst_n with an IDLE write response waiting for bready");
    bready_mode = 0;
    axi_wait(2);
    fork
      reg_write(ADDR_IDLE, 32'd200, resp);
      begin
        wait (s_axi_bvalid);
        @(posedge axi_clk);
        #0.5;
        reset_pulse(1'b0, 1'b1);
      end
    join
    bready_mode = 1;
    if (resp != LOST) fail($sformatf("IDLE write cut by axi_rst_n answered %0d", resp));
    reg_idle = 200;
    read_expect(ADDR_IDLE, 32'd200, 32'hFFFF_FFFF, "IDLE after its cut write response");

    note("axi_rst_n with a write address accepted and its data not sent");
    fork
      axi_access(1'b1, ADDR_IDLE, 32'd400, resp, value, 4'hF, 0, 40);
      begin
        wait (s_axi_awvalid && s_axi_awready);
        @(posedge axi_clk);
        #0.5;
        reset_pulse(1'b0, 1'b1);
      end
    join
    if (resp != LOST) fail($sformatf("write without data cut by axi_rst_n answered %0d", resp));
    write_ok(ADDR_PATCH, 32'h0010_0012);
    read_expect(ADDR_PATCH, 32'h0010_0012, 32'hFFFF_FFFF, "first write after a cut write address");

    note("axi_rst_n with write data accepted and its address not sent");
    fork
      axi_access(1'b1, ADDR_IDLE, 32'd400, resp, value, 4'hF, 40, 0);
      begin
        wait (s_axi_wvalid && s_axi_wready);
        @(posedge axi_clk);
        #0.5;
        reset_pulse(1'b0, 1'b1);
      end
    join
    if (resp != LOST) fail($sformatf("write without address cut by axi_rst_n answered %0d", resp));
    write_ok(ADDR_NFRAMES, 32'd5);
    read_expect(ADDR_NFRAMES, 32'd5, 32'hFFFF_FFFF, "first write after cut write data");

    note("axi_rst_n with a read address accepted and its response not raised");
    fork
      reg_read(ADDR_ID, value, resp);
      begin
        wait (s_axi_arvalid && s_axi_arready);
        @(posedge axi_clk);
        #0.5;
        reset_pulse(1'b0, 1'b1);
      end
    join
    if (resp != LOST) fail($sformatf("read cut by axi_rst_n answered %0d", resp));
    read_expect(ADDR_PATCH, 32'h0010_0012, 32'hFFFF_FFFF, "first read after a cut read address");
    check_configuration("after the cut accesses");

    note("minimum-length axi_rst_n with a command just written");
    command(CMD_SWAP);
    reset_at_phase(1'b0, 1'b1, 1);
    settle();
    read_value(ADDR_STATUS, value);
    swap_pending = value[7];
    camera_random();
    camera_random();
    settle();
    check_status("after the swap and axi_rst_n");
    check_result("after the swap and axi_rst_n");

    note("core IDLE unchanged by the AXI resets");
    idle_expect(60000, "core IDLE");
    check_configuration("at the end");
    check_errors("at the end");
  endtask

  //--------------------------------------------------------------------------
  // reset_both: both resets together, minimum length
  //--------------------------------------------------------------------------

  task automatic run_reset_both();
    int resp;
    watchdog_cycles = 400_000;
    power_on();
    read_lanes();
    check_clean_core("after power-on");
    for (int round = 0; round < 4; round++) begin
      int phase = random_range(0, 1);
      prepare_core(5000);
      write_ok(ADDR_MATRIX + 8'h14, 32'h0000_8000);
      traffic_stop = 1'b0;
      camera_hold = 1'b0;
      frame_start(round % 4, KIND_RANDOM, FRAME_PIXELS, 1'b1, 0, 5);
      fork
        camera_traffic();
      join_none
      clk_wait(random_range(1000, 6000));
      camera_hold = 1'b1;
      note($sformatf("round %0d: both resets, axi_clk phase %0d%s", round, phase,
                     round == 3 ? ", axi_rst_n released two cycles later" : ""));
      frame_stop();
      fork
        begin
          if (round == 3) begin
            fork
              reset_pulse(1'b1, 1'b0, MIN_RESET);
              reset_pulse(1'b0, 1'b1, MIN_RESET + 2);
            join
          end else begin
            reset_at_phase(1'b1, 1'b1, phase);
          end
        end
        begin
          while (rst_n) @(rst_n);
          frame_start(2, KIND_RANDOM, 64, 1'b0);
        end
      join
      traffic_stop = 1'b1;
      read_expect(ADDR_NFRAMES, 32'd1, 32'hFFFF_FFFF, "first read after both resets");
      while (camera_busy) flag_wait();
      frame_wait();
      check_clean_core($sformatf("round %0d", round));
      check_counters($sformatf("round %0d", round));
      camera_random();
      settle();
      check_status($sformatf("round %0d after a frame", round));
      check_errors($sformatf("round %0d after a frame", round));
    end
    note("normal work after the resets");
    prepare_core(400);
    camera_random();
    idle_expect(400, "IDLE after reapply");
  endtask

  //--------------------------------------------------------------------------
  // reset_sweep: each reset in each cycle of a command's crossing
  //--------------------------------------------------------------------------

  int sweep_span = 36;
  realtime clk_rose_at = 0;
  realtime bvalid_rose_at = 0;

  always @(posedge clk) clk_rose_at = $realtime;
  always @(posedge s_axi_bvalid) bvalid_rose_at = $realtime;

  task automatic sweep_command(int bits, bit core, int offset);
    int resp;
    logic [31:0] value;
    int measured;
    int old_idle;
    int new_idle;
    realtime began;
    bit acted;

    // preconditions
    if (bits == CMD_START) begin
      if (!core) begin
        frame_send(0, KIND_RANDOM, 1, 1'b0);
        settle();
        check_errors("sweep START setup");
      end
    end else if (bits == CMD_SWAP) begin
      if (!complete[live]) begin
        command(CMD_SWAP);
        settle();
        camera_random(0, 64);
      end
      if (!complete[1 - live]) camera_random(0, 64);
      settle();
      check_status("sweep SWAP setup");
    end else begin
      old_idle = core_idle;
      new_idle = old_idle == 300 ? 700 : 300;
      write_ok(ADDR_IDLE, 32'(new_idle));
    end

    // command with a reset placed offset cycles after the write starts
    began = $realtime;
    fork
      reg_write(ADDR_CMD, 32'(bits), resp);
      begin
        clk_wait(offset);
        #(axi_lag_ns + 0.5);
        // A command whose response is cut reaches the core when a clk edge came between the two
        acted = bvalid_rose_at > began && clk_rose_at > bvalid_rose_at;
        reset_pulse(core, !core, MIN_RESET);
      end
    join
    if (resp == OKAY) acted = 1'b1;
    wait_core_ready();
    settle();

    if (core) begin
      check_reset_registers("sweep after rst_n");
      check_status("sweep after rst_n");
      check_errors("sweep after rst_n");
      if (bits == CMD_SWAP) begin
        camera_random(0, 64);
        settle();
        check_status("sweep after rst_n and a region");
        check_errors("sweep after rst_n and a region");
      end
      return;
    end

    // after axi_rst_n the command has acted once or not at all
    read_value(ADDR_STATUS, value);
    if (bits == CMD_START) begin
      if (value[3:2] != 2'(ALIGN) && value[3:2] != 2'(ACCUM)) fail("sweep START: bad ACC_STATE");
      if (resp == OKAY && value[3:2] == 2'(ALIGN)) note("START answered OKAY was cut by axi_rst_n");
      if ((value[3:2] == 2'(ACCUM)) != acted)
        fail($sformatf("sweep START at offset %0d: ACC_STATE %0d, the command %s", offset, value[3:2],
                       acted ? string'("reached the core") : string'("was cut")));
      acc_state = int'(value[3:2]);
      check_status("sweep after START and axi_rst_n");
      command(CMD_START);
      settle();
      check_status("sweep after a second START");
    end else if (bits == CMD_SWAP) begin
      if (resp == OKAY && !value[7]) note("SWAP answered OKAY was cut by axi_rst_n");
      if (value[7] != acted)
        fail($sformatf("sweep SWAP at offset %0d: SWAP_PENDING %0b, the command %s", offset, value[7],
                       acted ? string'("reached the core") : string'("was cut")));
      swap_pending = value[7];
      check_status("sweep after SWAP and axi_rst_n");
      camera_random(0, 64);
      settle();
      check_status("sweep after SWAP, axi_rst_n and a region");
      camera_random(0, 64);
      settle();
      check_status("sweep after SWAP, axi_rst_n and two regions");
      check_errors("sweep SWAP");
    end else begin
      wait_apply_done();
      idle_probe(measured);
      acc_state = ACCUM;
      if (measured >= new_idle && measured <= new_idle + 60) core_idle = new_idle;
      else if (measured >= old_idle && measured <= old_idle + 60) core_idle = old_idle;
      else fail($sformatf("sweep APPLY: idle gap of %0d cycles, IDLE was %0d or %0d", measured, old_idle, new_idle));
      if (resp == OKAY && core_idle == old_idle) note("APPLY answered OKAY was cut by axi_rst_n");
      if ((core_idle == new_idle) != acted)
        fail($sformatf("sweep APPLY at offset %0d: IDLE %0d in the core, the command %s", offset, core_idle,
                       acted ? string'("reached the core") : string'("was cut")));
      check_errors("sweep APPLY");
      read_expect(ADDR_IDLE, 32'(new_idle), 32'hFFFF_FFFF, "sweep APPLY register");
      check_status("sweep after APPLY and axi_rst_n");
    end
  endtask

  task automatic status_phase_events();
    logic [31:0] value;
    for (int phase = 0; phase < 4; phase++) begin
      note($sformatf("status events %0d cycles after an axi_clk edge", phase));
      // region cut and refused swap at a trk_sof in the chosen phase
      command(CMD_SWAP);
      settle();
      camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b0);
      camera_play(10 * 28 + 3, 0, 80);
      @(posedge axi_clk);
      clk_wait(phase);
      camera_random(0, 64);
      settle();
      check_errors($sformatf("cut region, phase %0d", phase));
      check_status($sformatf("cut region, phase %0d", phase));
      // stray pixel in the chosen phase
      @(posedge axi_clk);
      clk_wait(phase);
      frame_send(0, KIND_RANDOM, 1, 1'b0);
      settle();
      check_errors($sformatf("stray pixel, phase %0d", phase));
    end
  endtask

  task automatic run_reset_sweep();
    int commands [3] = '{CMD_APPLY, CMD_SWAP, CMD_START};
    watchdog_cycles = 1_500_000;
    void'($value$plusargs("sweep=%d", sweep_span));
    power_on();
    read_lanes();
    write_ok(ADDR_IDLE, 32'd3000);
    apply();
    frame_send(0, KIND_RANDOM, 1, 1'b0);
    settle();
    check_errors("setup");
    status_phase_events();
    foreach (commands[c])
      for (int core = 0; core < 2; core++) begin
        note($sformatf("sweep %s across %0d cycles with %s", commands[c] == CMD_APPLY ? "APPLY" :
                       commands[c] == CMD_SWAP ? "SWAP" : "START", sweep_span, core ? "rst_n" : "axi_rst_n"));
        for (int offset = 0; offset < sweep_span; offset++) begin
          sweep_command(commands[c], core != 0, offset);
          if (core != 0) begin
            write_ok(ADDR_IDLE, 32'd3000);
            apply();
          end
        end
      end
  endtask

  //--------------------------------------------------------------------------
  // tracker: references, swaps, patch moves, cases
  //--------------------------------------------------------------------------

  // Read TRK_RESULT once a frame at a chosen distance from the cycle of the frame's result. Whole and
  // short-row frames alternate, so that SENT changes with every result, and the frames start in both
  // phases of axi_clk.
  task automatic result_timing(int frames, int nearest);
    logic [31:0] previous;
    logic [31:0] timed;
    logic [31:0] current;
    longint first;
    longint due;
    read_value(ADDR_TRK_RESULT, previous);
    for (int i = 0; i < frames; i++) begin
      longint seen = result_cycle;
      bit whole = i % 2 == 0;
      region_random();
      camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b1, whole ? -1 : 12,
                   camera_frame_width - 8);
      fork
        begin
          @(posedge axi_clk);
          clk_wait(i % 2);
          #1;
          camera_play(-1, 0, 80);
        end
        begin
          wait (result_cycle != seen);
          due = result_cycle;
          read_in_cycle(ADDR_TRK_RESULT, due + nearest + i, timed, first);
        end
      join
      settle();
      read_value(ADDR_TRK_RESULT, current);
      status_window("TRK_RESULT", first - due, timed, previous, current);
      previous = current;
    end
    check_errors("short-row frames");
  endtask

  int swaps_at_end;
  int swaps_pending;

  // Offer a SWAP that crosses into the core near the end of a region: its write leaves axi_offset
  // cycles after an axi_clk edge, and the camera frame starts clk_offset cycles after that edge.
  // The swap acts exactly once, at this region's end or at the next.
  task automatic swap_at_region_end(int axi_offset, int clk_offset);
    logic [31:0] status_before;
    logic [31:0] status_after;
    int resp;
    int live_before = live;
    bit changed;
    status_read(status_before);
    region_random();
    camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b1);
    fork
      begin
        @(posedge axi_clk);
        clk_wait(clk_offset);
        #1;
        camera_play(-1, 0, 100);
      end
      begin
        @(posedge axi_clk);
        axi_wait(axi_offset);
        #1;
        reg_write(ADDR_CMD, CMD_SWAP, resp);
      end
    join
    if (resp != OKAY) fail($sformatf("SWAP near a region's end gave response %0d", resp));
    settle();
    status_read(status_after);
    changed = status_after[4] !== status_before[4];
    note($sformatf("SWAP %0d axi_clk and %0d clk cycles in: %s", axi_offset, clk_offset,
                   changed ? string'("swapped at this region's end") : string'("pending")));
    if (changed) swaps_at_end++;
    else swaps_pending++;
    if (changed == status_after[7])
      fail($sformatf("SWAP near a region's end: LIVE_SEL %s and SWAP_PENDING %0b",
                     changed ? string'("changed") : string'("kept"), status_after[7]));

    // Follow the block where the response and the region's end came too close for the bench to order
    if (changed && live == live_before) begin
      live = 1 - live;
      swaps_done++;
      swap_pending = 1'b0;
    end else if (!changed && live != live_before) begin
      live = live_before;
      swaps_done--;
      swap_pending = 1'b1;
    end
    camera_random(0, 100);
    settle();
    check_status($sformatf("region after a SWAP %0d axi_clk and %0d clk cycles in", axi_offset, clk_offset));
  endtask

  task automatic run_tracker();
    logic [31:0] value;
    watchdog_cycles = 900_000;
    power_on();
    read_lanes();

    note("first frame after reset, patch at (2, 2)");
    camera_random(0, 64);
    settle();
    check_status("first frame");
    check_result("first frame");

    note("swap written just before trk_sof");
    command(CMD_SWAP);
    camera_random(0, 64);
    settle();
    check_status("after the swap");
    camera_random(0, 64);
    settle();
    check_result("first shift");

    note("reference cases at (2, 2) with 64-cycle gaps");
    for (int c = 0; c < tracker_cases; c++) tracker_case(c, c % 3 == 1 ? 15 : 0);

    note("low-contrast patches moved by fractions of a pixel");
    for (int i = 0; i < 12; i++) tracker_low_contrast(i, i % 4 == 3 ? 20 : 0);

    note("swap written while a region is cut short: refused, the old reference stays live");
    camera_random(0, 64);
    settle();
    check_status("spare complete before the cut region");
    if (!complete[1 - live]) fail("the model has no complete spare before the cut region");
    region_random();
    camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b1);
    fork
      camera_play(14 * 28 + 9, 0, 80);
      begin
        clk_wait(6 * 28);
        command(CMD_SWAP);
      end
    join
    settle();
    check_status("region cut short with a swap pending");
    camera_random(0, 64);
    settle();
    check_result("frame after the refused swap");
    check_errors("cut region and refused swap");
    check_status("after the cut region");

    note("frame ending at region row 10, then a swap");
    camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b0);
    camera_play(10 * 28 + 5, 0, 80);
    command(CMD_SWAP);
    settle();
    camera_random(0, 64);
    settle();
    check_errors("cut region and refused swap");
    check_status("cut region and refused swap");
    camera_random(0, 64);
    note("swap pending across a frame that ends at region row 10");
    command(CMD_SWAP);
    settle();
    camera_build(camera_frame_width, camera_frame_height, patch_column, patch_row, 1'b0);
    camera_play(10 * 28 + 5, 0, 80);
    camera_random(0, 64);
    settle();
    check_errors("refused swap");
    check_status("refused swap");

    note("patch not whole: a short row in the region");
    patch_set(3, 3, 30, 30);
    command(CMD_SWAP);
    settle();
    camera_random(0, 64);
    camera_random(0, 64);
    settle();
    check_status("new location captured");
    region_random();
    camera_build(30, 30, 3, 3, 1'b1, 12, 20);
    camera_play(-1, 0, 80);
    settle();
    check_result("patch not whole");
    check_status("short-row region, spare left incomplete");
    camera_random(0, 64);
    settle();
    check_errors("patch not whole");
    check_status("patch not whole");

    note("moving the patch clears both flags");
    patch_set(9, 7, 40, 36);
    camera_random();
    settle();
    check_status("after moving the patch");
    camera_random();
    check_result("after moving the patch");
    tracker_case(5);
    tracker_case(8, 10);

    note("applying the same location keeps the flags");
    patch_set(9, 7, 40, 36);
    camera_random();
    settle();
    check_status("same location");
    check_result("same location");

    note("patch apply during a region");
    fork
      camera_random();
      begin
        clk_wait(8 * 40);
        write_ok(ADDR_PATCH, {6'd0, 10'd8, 6'd0, 10'd11});
        command(CMD_APPLY);
      end
    join
    settle();
    check_result("region kept its location");
    check_status("region kept its location");
    patch_column = 11;
    patch_row = 8;
    camera_random();
    settle();
    check_status("flags cleared at the next trk_sof");

    note("patch at column 998");
    patch_set(998, 2, 1024, 30);
    tracker_case(9);
    note("patch at row 998");
    patch_set(2, 998, 30, 1024);
    tracker_case(12);
    note("patch at (2, 2) again");
    patch_set(2, 2, 28, 28);
    for (int c = 0; c < tracker_cases; c += 3) tracker_case(c, 20);

    note("TRK_RESULT read around the cycle of each result");
    result_timing(12, 2);

    // The write leaving 387 axi_clk cycles in meets the region's end, as the crossing and the camera
    // pipeline fall, so the steps around it see both outcomes.
    note("SWAP offered around the end of a region");
    swaps_at_end = 0;
    swaps_pending = 0;
    for (int step = 0; step < 10; step++) swap_at_region_end(385 + step / 2, step % 2);
    if (swaps_at_end == 0 || swaps_pending == 0)
      fail($sformatf("SWAP steps around the region's end: %0d swapped there, %0d left pending", swaps_at_end,
                     swaps_pending));
    check_errors("at the end");
    check_status("at the end");
  endtask

  //--------------------------------------------------------------------------
  // config: matrix writes without apply, axi_rst_n in an accumulation, apply
  // deferred in DEMOD, refusals while busy, output backpressure, N = 2
  //--------------------------------------------------------------------------

  task automatic run_config();
    logic signed [17:0] matrix_b [16];
    logic [31:0] value;
    int map_b_frames = 2;
    watchdog_cycles = 14_500_000;
    void'($value$plusargs("nframes=%d", map_b_frames));
    power_on();
    read_lanes();
    configure_map(4, 1, 1000);
    command(CMD_START);
    settle();

    note("map A: matrix writes without apply during frame 0");
    frame_start(0, KIND_DESIGNED, FRAME_PIXELS, 1'b1, 0, 3);
    clk_wait(20000);
    for (int i = 0; i < 16; i++) write_ok(ADDR_MATRIX + 8'(4 * i), matrix_word(18'(random_word())));
    write_expect(ADDR_NFRAMES, 32'd0, SLVERR, "NFRAMES 0 in an accumulation");
    write_expect(ADDR_PATCH, 32'h0000_0002, SLVERR, "PATCH row 0 in an accumulation");
    write_expect(ADDR_IDLE, 32'd8, SLVERR, "IDLE 8 in an accumulation");
    check_configuration("unapplied matrix");
    frame_wait();
    check_counters("after frame 0");

    note("map A: axi_rst_n alone during frame 1");
    frame_start(1, KIND_DESIGNED, FRAME_PIXELS, 1'b1, 0, 3);
    clk_wait(300000);
    reset_at_phase(1'b0, 1'b1, random_range(0, 1));
    read_expect(ADDR_NFRAMES, 32'd1, 32'hFFFF_FFFF, "first read after axi_rst_n");
    check_configuration("after axi_rst_n");
    check_status("after axi_rst_n");
    frame_wait();
    check_counters("after frame 1");
    frame_send(2, KIND_DESIGNED);
    stokes_mode = 0;
    frame_send(3, KIND_DESIGNED);
    check_case_bins();

    note("map A held in DEMOD by stokes_ready low");
    clk_wait(200);
    check_status("DEMOD");
    command(CMD_START);
    case_matrix(11, matrix_b);
    load_matrix(matrix_b);
    write_ok(ADDR_NFRAMES, 32'(map_b_frames));
    command(CMD_APPLY);
    settle();
    check_status("deferred apply", 1'b1);
    write_expect(ADDR_MATRIX + 8'h08, 32'h0000_1234, SLVERR, "MATRIX write while APPLY_BUSY");
    write_expect(ADDR_NFRAMES, 32'd3, SLVERR, "NFRAMES write while APPLY_BUSY");
    write_expect(ADDR_PATCH, 32'h0010_0010, SLVERR, "PATCH write while APPLY_BUSY");
    write_expect(ADDR_IDLE, 32'd2000, SLVERR, "IDLE write while APPLY_BUSY");
    write_expect(ADDR_CMD, CMD_APPLY, SLVERR, "APPLY while APPLY_BUSY");
    check_configuration("while APPLY_BUSY");

    note("axi_rst_n during the deferred apply");
    reset_at_phase(1'b0, 1'b1, random_range(0, 1));
    settle();
    check_status("deferred apply after axi_rst_n", 1'b1);
    write_expect(ADDR_MATRIX, 32'h0000_0001, SLVERR, "MATRIX write while APPLY_BUSY after axi_rst_n");
    check_configuration("deferred apply after axi_rst_n");

    note("map A out with random stokes_ready");
    stokes_mode = 2;
    expect_map();
    stokes_mode = 1;
    wait_apply_done();
    settle();
    check_status("after map A");
    check_errors("after map A");
    check_counters("after map A");

    // State 0's frame completes map B, as state 3's completes the workload's map
    note($sformatf("map B at N = %0d with the deferred matrix, completed by state 0", map_b_frames));
    design_case(11, map_b_frames);
    accumulate(map_b_frames, KIND_DESIGNED, 2, 0);
    check_case_bins();

    note("rst_n alone halfway through map B");
    while (map_index < MAP_WORDS / 2) flag_wait();
    reset_at_phase(1'b1, 1'b0, random_range(0, 1));
    check_clean_core("after rst_n in DEMOD");
    check_counters("after rst_n in DEMOD");
    clk_wait(200);
  endtask

  //--------------------------------------------------------------------------
  // frames: early pix_sof at row 500, stray pixels, a frame of a full state, a held pixel in a second map
  //--------------------------------------------------------------------------

  task automatic run_frames();
    watchdog_cycles = 13_500_000;
    power_on();
    read_lanes();
    configure_map(12, 1, 256);
    command(CMD_START);
    settle();

    note("state 1 frame cut by pix_sof at row 500, the new frame discarded in ALIGN");
    frame_send(1, KIND_RANDOM, 500 * 1024);
    frame_send(2, KIND_RANDOM);
    settle();
    check_errors("early pix_sof");
    check_status("early pix_sof");
    check_counters("early pix_sof");
    clk_wait(400);
    check_status("boundary after the error");

    note("stray pixels");
    frame_send(0, KIND_RANDOM, 5, 1'b0, 7000);
    clk_wait(400);
    check_errors("stray pixels");
    check_status("stray pixels");
    check_counters("stray pixels");

    note("accumulation with a second frame of state 0 at 4095");
    frame_send(0, KIND_DESIGNED);
    check_errors("after state 0");
    check_counters("after state 0");
    frame_send(0, KIND_CONSTANT, FRAME_PIXELS, 1'b1, 0, 0, 12'd4095);
    check_errors("after the extra frame");
    check_counters("after the extra frame");
    check_status("after the extra frame");
    frame_send(1, KIND_DESIGNED);
    frame_send(2, KIND_DESIGNED);
    note("next frame chained to the closing one: its first pixel is taken before pix_ready falls");
    frame_start(3, KIND_DESIGNED);
    // Give the held pixel every bit set, so that a held bit lost to 0 changes the second map.
    frame_chain(0, FRAME_PIXELS, 12'hFFF);
    while (!map_due) flag_wait();
    clk_wait(2);
    if (!held_pixel) fail("the pixel after the closing one was not taken before pix_ready fell");
    check_case_bins();
    expect_map();
    frame_wait();

    // Start the next frame before IDLE runs out, so that the accumulation begun by the held pixel goes on.
    frame_start(1, KIND_RANDOM);
    settle();
    check_errors("after the map");
    check_counters("after the map");
    check_status("after the map");

    note("second map, whose first pixel was held through the first map, completed by state 2");
    frame_wait();
    frame_send(3, KIND_RANDOM);
    frame_send(2, KIND_RANDOM);
    expect_map();
    settle();
    check_errors("after the second map");
    check_counters("after the second map");
    check_status("after the second map");

    // A frame that rst_n cuts leaves nothing to bin: the next whole frame comes in ALIGN and is discarded.
    note("rst_n in a binned frame, then a whole frame from the first cycle after release");
    command(CMD_START);
    settle();
    frame_start(1, KIND_RANDOM);
    clk_wait(3000);
    frame_stop();
    fork
      reset_at_phase(1'b1, 1'b0, 0);
      begin
        while (rst_n) @(rst_n);
        frame_start(2, KIND_RANDOM);
      end
    join
    frame_wait();
    settle();
    check_errors("frame after rst_n");
    check_counters("frame after rst_n");
    check_status("frame after rst_n");
  endtask

  //--------------------------------------------------------------------------
  // frame_errors: the error rules without a map
  //--------------------------------------------------------------------------

  task automatic run_frame_errors();
    watchdog_cycles = 200_000;
    power_on();
    read_lanes();
    write_ok(ADDR_IDLE, 32'd256);
    apply();
    command(CMD_START);
    settle();

    note("pause of IDLE - 1 cycles inside a frame is no gap: the next pix_sof is early");
    frame_pause(100, core_idle - 1);
    frame_send(1, KIND_RANDOM, 300);
    frame_send(2, KIND_RANDOM, 64);
    if (expected_error != ERR_EARLY_SOF) fail("the model ended the frame at the pause of IDLE - 1 cycles");
    settle();
    check_errors("pause of IDLE - 1 cycles");
    check_status("pause of IDLE - 1 cycles");
    check_counters("pause of IDLE - 1 cycles");
    clk_wait(400);
    check_status("boundary after the short pause");

    note("pause of exactly IDLE cycles inside a frame ends it: the rest is stray");
    frame_pause(100, core_idle);
    frame_send(3, KIND_RANDOM, 300);
    if (expected_error != ERR_STRAY) fail("the model saw no gap at the pause of IDLE cycles");
    settle();
    check_errors("pause of IDLE cycles");
    check_status("pause of IDLE cycles");
    check_counters("pause of IDLE cycles");
    command(CMD_START);
    settle();

    note("state 1 frame cut by pix_sof at row 40");
    frame_send(1, KIND_RANDOM, 40 * 1024, 1'b1, 0, 2);
    frame_send(2, KIND_RANDOM, 6 * 1024);
    settle();
    check_errors("early pix_sof");
    check_status("early pix_sof");
    check_counters("early pix_sof");
    clk_wait(400);
    check_status("boundary after the early pix_sof");

    note("the cut frame is still in progress at the next pix_sof");
    frame_send(3, KIND_RANDOM, 3 * 1024);
    settle();
    check_errors("pix_sof after a cut frame");
    check_status("pix_sof after a cut frame");
    check_counters("pix_sof after a cut frame");

    note("START in the middle of a frame: the rest of it is no stray");
    command(CMD_START);
    settle();
    check_status("START in a frame");
    frame_send(3, KIND_RANDOM, 2 * 1024, 1'b0, 3 * 1024);
    settle();
    check_errors("rest of a frame after START");
    check_status("rest of a frame after START");
    check_counters("rest of a frame after START");

    note("rst_n ends the frame, then stray pixels");
    reset_at_phase(1'b1, 1'b0, 0);
    wait_core_ready();
    frame_send(0, KIND_RANDOM, 5, 1'b0, 7000);
    settle();
    check_errors("stray pixels");
    check_status("stray pixels");
    check_counters("stray pixels");

    note("a clean frame start after the stray pixels");
    frame_send(2, KIND_RANDOM, 2 * 1024);
    settle();
    check_errors("start after stray pixels");
    check_status("start after stray pixels");
    check_counters("start after stray pixels");
  endtask

  //--------------------------------------------------------------------------
  // schedule: cut frame, missing frame and rst_n keep the detector's schedule
  //--------------------------------------------------------------------------

  task automatic run_schedule();
    int final_frames = 1;
    watchdog_cycles = 9_500_000;
    void'($value$plusargs("nframes=%d", final_frames));
    power_on();
    read_lanes();
    configure_map(15, 1, 2000);

    note("idle gap after reset starts the accumulation");
    clk_wait(2200);
    check_status("after the first gap");

    note("frame cut short at row 40, then the detector's gap");
    frame_send(0, KIND_RANDOM);
    frame_send(1, KIND_RANDOM, 40 * 1024);
    clk_wait(2200);
    check_errors("gap after a cut frame");
    check_status("gap after a cut frame");
    check_counters("gap after a cut frame");

    note("first frame after the gap meets the cut frame still in progress");
    frame_send(2, KIND_RANDOM);
    check_errors("first frame after the gap");
    check_status("first frame after the gap");
    check_counters("first frame after the gap");
    clk_wait(2200);
    check_status("boundary after the discarded frame");

    note("missing frames, then the gap");
    frame_send(3, KIND_RANDOM);
    clk_wait(2200);
    check_errors("gap with missing frames");
    check_counters("gap with missing frames");

    note("rst_n in the middle of a frame");
    frame_send(3, KIND_RANDOM, 100 * 1024);
    frame_start(3, KIND_RANDOM, 60 * 1024, 1'b0, 100 * 1024);
    clk_wait(20000);
    reset_at_phase(1'b1, 1'b0, random_range(0, 1));
    frame_wait();
    wait_core_ready();
    settle();
    check_status("after rst_n");
    check_errors("after rst_n");

    note("a whole frame before the boundary is discarded");
    configure_map(15, final_frames, 2000);
    frame_send(0, KIND_DESIGNED);
    check_status("discarded frame");
    check_counters("discarded frame");
    clk_wait(2200);
    check_status("boundary after rst_n");

    note($sformatf("accumulation at N = %0d on the detector's schedule, completed by state 1", final_frames));
    accumulate(final_frames, KIND_DESIGNED, 1, 1);
    check_case_bins();
    expect_map();
    settle();
    check_errors("after the map");
    check_counters("after the map");
    check_status("after the map");
  endtask

  //--------------------------------------------------------------------------
  // full_n16: N = 16 with sums above 2^23 and a 17th frame, 69 million cycles
  //--------------------------------------------------------------------------

  task automatic run_full_n16();
    watchdog_cycles = 72_000_000;
    power_on();
    read_lanes();
    configure_map(11, 16, 32768);
    source_fill_high = 1'b1;
    command(CMD_START);
    settle();
    for (int f = 0; f < 16; f++)
      for (int s = 0; s < 4; s++) begin
        note($sformatf("frame %0d of state %0d", f + 1, s));
        frame_send(s, KIND_DESIGNED, FRAME_PIXELS, 1'b1, 0, 0, 12'd0, f, 16);
        if (f == 15 && (s == 1 || s == 2)) check_counters($sformatf("after the 16th frame of state %0d", s));
        if (f == 15 && s == 0) begin
          note("17th frame of state 0 at 4095");
          frame_send(0, KIND_CONSTANT, FRAME_PIXELS, 1'b1, 0, 0, 12'd4095);
          check_counters("after the 17th frame");
        end
      end
    check_case_bins();
    expect_map();
    settle();
    check_errors("after the map");
    check_counters("after the map");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_override));
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 1;
    pixel_state = 32'h2545_F491 + seed;
    note($sformatf("seed %0d, clk period %0.2f ns, axi_clk lag %0.2f ns", seed, period_ns, axi_lag_ns));
    load_vectors();
    run_test();
    finish_bench();
  end

  task automatic finish_bench();
    clk_wait(40);
    if (mirror_queue.size() != 0) fail("tracker results still due at the end");
    note($sformatf("%0d detector frames, %0d maps, %0d of %0d mirror shifts checked, %0d swaps", frames_completed,
                   maps_checked, results_checked, results_sent, swaps_done));
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
      $error("%s failed", test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
