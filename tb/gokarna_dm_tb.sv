`timescale 1ns/1ps

module gokarna_dm_tb;
  import gokarna_dm_ref_pkg::*;

  localparam int CANDIDATES = 8;
  localparam int LATENCY = 49;
  localparam int ACCEPT_EDGE = 3;
  localparam int RESET_EDGE = 3;
  localparam int SETS = 16;
  localparam int ENTRIES = 128;
  localparam int VERSIONS = 1024;
  localparam int SLOTS = 128;
  localparam int AHB_TIMEOUT = 2000;
  localparam int TILE_RECORDS = 4096;
  localparam logic [CANDIDATES-1:0] ALL_ENABLED = '1;

  localparam logic [11:0] SET_ADDR = 12'h000;
  localparam logic [11:0] CAND_EN_ADDR = 12'h004;
  localparam logic [11:0] CTRL_ADDR = 12'h008;
  localparam logic [11:0] STATUS_ADDR = 12'h00C;
  localparam logic [11:0] NOVALID_ADDR = 12'h010;
  localparam logic [11:0] LIB_ADDR = 12'h400;

  localparam logic [31:0] CRST = 32'h1;
  localparam logic [31:0] ABORTED = 32'h2;
  localparam logic [31:0] COPY = 32'h4;
  localparam logic [31:0] SYNCED = 32'h8;
  localparam logic [31:0] PENDING = 32'h2;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int EITHER = -1;
  localparam int MODEL = -2;
  localparam int LOST = -3;
  localparam int UNKNOWN = -1;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_FULL = 1;
  localparam int TRAFFIC_QUARTER = 2;
  localparam int TRAFFIC_RANDOM = 3;

  // shift mode runs both clocks at 10 ns, hclk trailing clk so that no edges coincide
  localparam real SHIFT_PERIOD = 10.0;
  localparam real SHIFT_SKEW = 0.5;
  localparam real SCAN_IN_DELAY = 1.0;
  localparam int SCAN_CHAINS = 16;
  localparam int SCAN_DEPTH = 2560;
  localparam int SCAN_WINDOW = 192;
  localparam int SCAN_CYCLES = SCAN_DEPTH + SCAN_WINDOW;

  // bound of a run in cycles of each clock, whatever their ratio
  localparam int WATCHDOG_CLK = 30000;
  localparam int WATCHDOG_HCLK = 15000;

  // edges of the two clocks closer than this (in ps) can count either way at a synchronizer, so the
  // crossing model follows both counts until a read tells them apart.
  localparam longint COINCIDENT = 3;
  localparam int TIMELINES = 16;
  localparam int HISTORY = 128;
  localparam int EDGE_TIMES = 1024;

  // ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic in_valid;
  logic [23:0] in_index;
  logic out_valid;
  logic [31:0] out_labels;
  logic [2:0] out_cand;
  logic out_none;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // another slave on the bus can stretch hready
  logic other_phase;
  logic other_ready;
  assign hready = other_phase ? other_ready : hreadyout;

  gokarna_dm dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .in_valid   (in_valid),
    .in_index   (in_index),
    .out_valid  (out_valid),
    .out_labels (out_labels),
    .out_cand   (out_cand),
    .out_none   (out_none),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run control
  string test_name;
  real period_ns;
  real hclk_period_ns;
  real clk_half;
  real hclk_half;
  real hclk_offset;
  bit shift_clocks;
  int errors;
  longint clk_edge;
  longint hclk_edge;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] check failed in %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // parameter sets that the compute domain can hold
  logic [63:0] version_entry [VERSIONS][CANDIDATES];
  logic [CANDIDATES-1:0] version_enable [VERSIONS];
  int version_count;
  int current_low;
  int current_high;
  int version_floor;

  // fabric model
  logic [3:0] set_model;
  logic [CANDIDATES-1:0] enable_model;
  bit swap_model;
  int aborted_model;
  int synced_model;
  bit fabric_copy;
  bit previous_copy;
  bit commit_in_flight;
  longint commit_edge;
  bit abort_erased;
  bit outcome_unreported;
  bit outcome_aborted;
  bit compute_known;
  bit compute_copy;
  bit resolve_on_sync;
  int commits_done;

  // library model, both copies
  logic [63:0] library_model [2][ENTRIES];
  bit library_known [2][ENTRIES][2];
  logic [63:0] library_image [ENTRIES];
  int deferred_entry [$];
  int deferred_half [$];
  logic [31:0] deferred_data [$];

  // no-valid results by the clk edge (ps) that sampled them, and the window of the last clear, in hclk
  // edges for a bus clear and in ps for a compute reset
  longint none_times [$];
  bit none_pending;
  bit clear_by_bus;
  longint clear_from;
  longint clear_to;
  int compute_clears;
  bit read_clear_by_bus;
  longint read_clear_from;
  longint read_clear_to;
  int read_clears;
  longint novalid_first_edge;
  longint novalid_last_edge;
  bit novalid_check_due;
  logic [31:0] novalid_read_value;

  // version windows by the time (ps) from which an accepted index may use them
  longint window_from [$];
  int window_low [$];
  int window_high [$];

  // scoreboard
  bit slot_used [SLOTS];
  longint slot_edge [SLOTS];
  logic [23:0] slot_index [SLOTS];
  int slot_low [SLOTS];
  int slot_high [SLOTS];
  longint accept_queue [$];
  bit output_check_on;
  int rst_high_edges;
  int rst_low_edges;
  longint accepted_blocks;
  longint result_count;
  longint none_count;
  longint latency_min;
  longint latency_max;
  longint last_accept_edge;
  int ignored_after_rise;

  // throughput window
  bit measure_on;
  longint measure_first;
  longint measure_last;
  longint measure_results;

  // stimulus
  bit rst_request;
  int traffic_mode;
  int traffic_percent;
  longint traffic_left;
  bit scramble_index;
  logic edge_valid;
  logic [23:0] edge_index;
  logic edge_rst;

  // bus
  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          expect_response;
    int          other_waits;
  } ahb_op_t;

  typedef struct {
    bit          error;
    logic [31:0] data;
    int          waits;
  } ahb_result_t;

  ahb_result_t ahb_results [$];
  bit ahb_busy;
  bit ahb_check_on;
  int fabric_low_edges;
  int fabric_high_edges;
  int captured_first;
  int address_phases;
  logic edge_hresetn;

  // compute reset level and its synchronizers in both directions, as a set of timelines
  typedef struct packed {
    bit level;
    longint level_time;
    bit level_meta;
    bit level_sync;
    bit crst;
    longint crst_time;
    bit crst_meta;
    bit crst_sync;
    bit [HISTORY-1:0] crst_cycles;
    bit [HISTORY-1:0] acting;
    longint rise_edge;
  } crossing_t;

  crossing_t timelines [$];
  bit [1:0] rst_samples;
  bit [1:0] hresetn_samples;
  bit fabric_in_reset;
  longint clk_ps;
  longint hclk_ps;
  longint hclk_period_ps;
  longint hclk_times [EDGE_TIMES];
  longint data_first_edge;

  // scan shift
  logic [SCAN_CHAINS-1:0] scan_driven [SCAN_CYCLES];
  logic [SCAN_CHAINS-1:0] scan_seen [SCAN_CYCLES];
  bit scan_watch;

  // reference
  function automatic logic [35:0] reference_result(input int version, input logic [23:0] index);
    logic [13:0] best_key;
    logic [13:0] key;
    int best;
    best = 0;
    best_key = '1;
    for (int k = 0; k < CANDIDATES; k++) begin
      logic [63:0] entry;
      bit valid;
      entry = version_entry[version][k];
      valid = version_enable[version][k] && entry_valid(entry, index);
      key = {!valid, entry_energy(entry), 3'(k)};
      if (key < best_key) begin
        best_key = key;
        best = k;
      end
    end
    if (best_key[13])
      return {1'b1, 3'd0, 32'd0};
    return {1'b0, 3'(best), unrank(version_entry[version][best], {2'b00, index})};
  endfunction

  function automatic string result_text(input logic [35:0] result);
    return $sformatf("none %0d cand %0d labels %h", result[35], result[34:32], result[31:0]);
  endfunction

  function automatic int new_version(input bit copy, input logic [3:0] set, input logic [CANDIDATES-1:0] enable);
    int version;
    if (version_count >= VERSIONS) begin
      fail("too many parameter versions in one run");
      return version_count - 1;
    end
    version = version_count;
    version_count++;
    for (int k = 0; k < CANDIDATES; k++) begin
      int entry;
      entry = 8 * set + k;
      if (enable[k] && !(library_known[copy][entry][0] && library_known[copy][entry][1]))
        fail($sformatf("commit of entry %0d of copy %0d, which the bench never wrote", entry, copy));
      version_entry[version][k] = library_model[copy][entry];
    end
    version_enable[version] = enable;
    return version;
  endfunction

  function automatic void disable_all();
    int version;
    version = version_count;
    if (version_count >= VERSIONS) begin
      fail("too many parameter versions in one run");
      return;
    end
    version_count++;
    for (int k = 0; k < CANDIDATES; k++)
      version_entry[version][k] = version_entry[current_high][k];
    version_enable[version] = '0;
    current_low = version;
    current_high = version;
    window_change(clk_ps);
  endfunction

  function automatic void window_change(input longint from_time);
    window_from.push_back(from_time);
    window_low.push_back(current_low);
    window_high.push_back(current_high);
  endfunction

  // versions that an index accepted at edge_time may use
  function automatic void window_at(input longint edge_time, output int low, output int high);
    int found;
    found = 0;
    for (int i = window_from.size() - 1; i > 0 && found == 0; i--)
      if (window_from[i] < edge_time)
        found = i;
    repeat (found) begin
      void'(window_from.pop_front());
      void'(window_low.pop_front());
      void'(window_high.pop_front());
    end
    low = window_low[0];
    high = window_high[0];
  endfunction

  // index stimulus near the sequence counts in force
  function automatic logic [23:0] next_index();
    int choice;
    int k;
    longint unsigned bound;
    choice = $urandom_range(15);
    k = $urandom_range(CANDIDATES - 1);
    bound = entry_sequences(version_entry[current_high][k]);
    if (bound > 64'h1000000)
      bound = 64'h1000000;
    case (choice)
      0, 1, 2: return 24'($urandom);
      3: return 24'd0;
      4: return 24'hFFFFFF;
      5: return (bound > 0) ? 24'(bound - 1) : 24'd0;
      6: return 24'(bound);
      default: return (bound > 0) ? 24'($urandom % bound) : 24'($urandom);
    endcase
  endfunction

  // compute domain, one call after every clk edge
  function automatic void reset_fall(input longint fall_edge);
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_used[slot] && slot_edge[slot] >= fall_edge + RESET_EDGE - 1)
        slot_used[slot] = 0;
    while (accept_queue.size() > 0 && accept_queue[$] + LATENCY - 1 >= fall_edge + RESET_EDGE - 1)
      void'(accept_queue.pop_back());
    disable_all();
    compute_known = 0;
  endfunction

  function automatic void check_result(input longint edge_number, input int slot);
    logic [35:0] seen;
    int low;
    int match;
    seen = {out_none, out_cand, out_labels};
    low = slot_low[slot];
    if (version_floor > low)
      low = version_floor;
    match = -1;
    for (int version = low; version <= slot_high[slot] && match < 0; version++)
      if (reference_result(version, slot_index[slot]) == seen)
        match = version;
    if (match < 0) begin
      string text;
      text = $sformatf("result of index %h accepted at edge %0d (out at edge %0d): seen %s", slot_index[slot],
                       edge_number - LATENCY + 1, edge_number + 1, result_text(seen));
      for (int version = slot_low[slot]; version <= slot_high[slot]; version++) begin
        string note;
        note = version < low ? " (already left)" : "";
        text = {text, $sformatf(", set %0d%s gives %s", version, note,
                                result_text(reference_result(version, slot_index[slot])))};
      end
      fail(text);
    end else if (match > version_floor)
      version_floor = match;
  endfunction

  function automatic void observe(input longint edge_number, input logic pin_rst, input logic valid,
                                  input logic [23:0] index);
    int slot;
    if (pin_rst) begin
      rst_high_edges++;
      rst_low_edges = 0;
    end else begin
      if (rst_high_edges > 0)
        reset_fall(edge_number);
      rst_high_edges = 0;
      rst_low_edges++;
      if (rst_low_edges >= RESET_EDGE) begin
        clear_by_bus = 0;
        clear_from = clk_ps + 1;
        clear_to = clk_ps;
        compute_clears++;
      end
    end

    if (valid && pin_rst && rst_high_edges < ACCEPT_EDGE)
      ignored_after_rise++;
    if (valid && pin_rst && rst_high_edges >= ACCEPT_EDGE) begin
      slot = int'((edge_number + LATENCY - 1) % SLOTS);
      if (slot_used[slot])
        fail("scoreboard slot still in use");
      slot_used[slot] = 1;
      slot_edge[slot] = edge_number + LATENCY - 1;
      slot_index[slot] = index;
      window_at(clk_ps, slot_low[slot], slot_high[slot]);
      accept_queue.push_back(edge_number);
      accepted_blocks++;
      last_accept_edge = edge_number;
    end

    if (!output_check_on)
      return;
    if ($isunknown({out_valid, out_labels, out_cand, out_none})) begin
      fail($sformatf("unknown value on the result port after edge %0d", edge_number));
      return;
    end
    slot = int'(edge_number % SLOTS);
    if (slot_used[slot] && slot_edge[slot] == edge_number) begin
      slot_used[slot] = 0;
      if (!out_valid)
        fail($sformatf("no result for index %h accepted at edge %0d (due at edge %0d)", slot_index[slot],
                       edge_number - LATENCY + 1, edge_number + 1));
      else
        check_result(edge_number, slot);
    end else if (out_valid || out_labels != 0 || out_cand != 0 || out_none) begin
      fail($sformatf("unexpected result port value at edge %0d: valid %b none %b cand %0d labels %h",
                     edge_number + 1, out_valid, out_none, out_cand, out_labels));
    end

    if (out_valid) begin
      result_count++;
      if (out_none) begin
        none_count++;
        none_pending = 1;
      end
      if (accept_queue.size() > 0) begin
        longint latency;
        latency = edge_number + 1 - accept_queue.pop_front();
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
      if (measure_on) begin
        if (measure_results == 0)
          measure_first = edge_number;
        measure_last = edge_number;
        measure_results++;
      end
    end
  endfunction

  task automatic compute_side();
    forever begin
      bit send;
      @(negedge clk);
      edge_valid = in_valid;
      edge_index = in_index;
      edge_rst = rst_n;

      rst_n = rst_request;
      case (traffic_mode)
        TRAFFIC_FULL: send = 1;
        TRAFFIC_QUARTER: send = ((clk_edge + 1) % 4) == 0;
        TRAFFIC_RANDOM: send = $urandom_range(99) < traffic_percent;
        default: send = 0;
      endcase
      if (traffic_left == 0)
        send = 0;
      if (send) begin
        in_valid = 1;
        in_index = next_index();
        if (traffic_left > 0)
          traffic_left--;
      end else begin
        in_valid = 0;
        if (scramble_index)
          in_index = 24'($urandom);
      end

      #(0.375 * period_ns);
      observe(clk_edge, edge_rst, edge_valid, edge_index);
    end
  endtask

  // compute reset crossing, counted in edges of the receiving clock
  function automatic longint picoseconds();
    real now;
    // taken apart first, because one simulator rounds $realtime to the time unit inside an expression
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint hclk_edge_ps(input longint edge_number);
    if (hclk_edge - edge_number >= EDGE_TIMES || edge_number > hclk_edge) begin
      fail($sformatf("time of hclk edge %0d asked at hclk edge %0d", edge_number, hclk_edge));
      return hclk_ps;
    end
    return hclk_times[edge_number % EDGE_TIMES];
  endfunction

  function automatic void keep_timelines(input crossing_t candidates [$]);
    timelines = {};
    foreach (candidates[i]) begin
      bit known;
      known = 0;
      foreach (timelines[j])
        if (timelines[j] == candidates[i])
          known = 1;
      if (!known)
        timelines.push_back(candidates[i]);
    end
    if (timelines.size() > TIMELINES) begin
      fail($sformatf("%0d timelines of the compute reset crossing", timelines.size()));
      while (timelines.size() > TIMELINES)
        void'(timelines.pop_back());
    end
  endfunction

  // the compute domain raises its level at every edge in reset and lowers it once CRST has come back
  // through two flops. An hclk edge within COINCIDENT of this one may count either way.
  function automatic void crossing_clk_edge();
    crossing_t next [$];
    longint now;
    bit in_reset;
    now = picoseconds();
    in_reset = !rst_samples[1];
    rst_samples = {rst_samples[0], rst_n};
    foreach (timelines[i]) begin
      crossing_t line;
      crossing_t variants [$];
      crossing_t other;
      bit level;
      bit changed;
      int count;
      line = timelines[i];
      level = in_reset || (line.level && !line.crst_sync);
      changed = level != line.level;
      line.crst_sync = line.crst_meta;
      line.crst_meta = line.crst;
      if (changed) begin
        line.level = level;
        line.level_time = now;
      end
      variants.push_back(line);
      if (now - line.crst_time <= COINCIDENT) begin
        other = line;
        other.crst_meta = !line.crst;
        variants.push_back(other);
      end
      count = variants.size();
      if (changed && now - hclk_ps <= COINCIDENT)
        for (int v = 0; v < count; v++) begin
          other = variants[v];
          other.level_meta = level;
          variants.push_back(other);
        end
      foreach (variants[v])
        next.push_back(variants[v]);
    end
    keep_timelines(next);
    clk_ps = now;
    if (none_pending)
      none_times.push_back(now);
    none_pending = 0;
  endfunction

  // CRST follows the level two hclk edges later and reads 0 while the fabric is in reset. The fabric acts
  // on the reset while either flop of its synchronizer, or CRST, is 1.
  function automatic void crossing_hclk_edge();
    crossing_t next [$];
    longint now;
    bit in_reset;
    bit cycle_in_reset;
    bit first_running;
    int acted;
    now = picoseconds();
    in_reset = !hresetn_samples[1];
    cycle_in_reset = !hresetn_samples[0];
    hresetn_samples = {hresetn_samples[0], hresetn};
    first_running = fabric_in_reset && !in_reset;
    fabric_in_reset = in_reset;
    acted = -2;
    foreach (timelines[i]) begin
      crossing_t line;
      crossing_t variants [$];
      crossing_t other;
      bit crst;
      int count;
      line = timelines[i];
      if (acted == -2)
        acted = line.level_sync;
      else if (acted != int'(line.level_sync))
        acted = UNKNOWN;
      crst = !in_reset && line.level_sync;
      line.level_sync = line.level_meta;
      line.level_meta = line.level;
      if (crst != line.crst) begin
        if (crst)
          line.rise_edge = hclk_edge;
        line.crst = crst;
        line.crst_time = now;
      end
      line.crst_cycles = {line.crst_cycles[HISTORY-2:0], crst};
      line.acting = {line.acting[HISTORY-2:0], !cycle_in_reset && (line.level_sync || crst)};
      variants.push_back(line);
      if (line.crst_time == now && now - clk_ps <= COINCIDENT) begin
        other = line;
        other.crst_meta = crst;
        variants.push_back(other);
      end
      count = variants.size();
      if (now - line.level_time <= COINCIDENT)
        for (int v = 0; v < count; v++) begin
          other = variants[v];
          other.level_meta = !line.level;
          variants.push_back(other);
        end
      foreach (variants[v])
        next.push_back(variants[v]);
    end
    keep_timelines(next);

    // CRST = 1 as the fabric leaves reset ends the read-back at once, with no copy known
    if (first_running && acted == 1 && synced_model == UNKNOWN) begin
      synced_model = 1;
      fabric_copy = 0;
    end
    if (hclk_ps > 0)
      hclk_period_ps = now - hclk_ps;
    hclk_ps = now;
    hclk_times[hclk_edge % EDGE_TIMES] = now;
  endfunction

  function automatic int compute_level();
    int value;
    value = -2;
    foreach (timelines[i])
      if (value == -2)
        value = timelines[i].level;
      else if (value != int'(timelines[i].level))
        value = UNKNOWN;
    return value;
  endfunction

  // CRST in the cycle after hclk edge edge_number, UNKNOWN where the timelines differ
  function automatic int crst_in_cycle(input longint edge_number);
    int value;
    value = -2;
    if (hclk_edge - edge_number >= HISTORY || edge_number > hclk_edge) begin
      fail($sformatf("CRST of hclk edge %0d asked at hclk edge %0d", edge_number, hclk_edge));
      return UNKNOWN;
    end
    foreach (timelines[i])
      if (value == -2)
        value = timelines[i].crst_cycles[hclk_edge - edge_number];
      else if (value != int'(timelines[i].crst_cycles[hclk_edge - edge_number]))
        value = UNKNOWN;
    return value;
  endfunction

  // 1 once CRST has risen after the CTRL write of the commit in flight in every timeline, UNKNOWN where
  // they differ
  function automatic int commit_settled();
    int value;
    value = -2;
    foreach (timelines[i])
      if (value == -2)
        value = timelines[i].rise_edge > commit_edge;
      else if (value != int'(timelines[i].rise_edge > commit_edge))
        value = UNKNOWN;
    return value;
  endfunction

  // keep the timelines that give this STATUS read
  function automatic void status_timelines(input logic [31:0] data);
    crossing_t kept [$];
    foreach (timelines[i])
      if (timelines[i].crst == data[0])
        kept.push_back(timelines[i]);
    if (kept.size() == 0)
      fail($sformatf("STATUS read %h after hclk edge %0d, the compute reset crossing gives CRST %0d", data,
                     hclk_edge, timelines[0].crst));
    else
      timelines = kept;
  endfunction

  // outcome of the last access that needed the compute domain
  localparam int OKAY_BEFORE = 0;
  localparam int OKAY_AT_H3 = 1;
  localparam int ERROR_HELD = 2;
  localparam int ERROR_AT_ONCE = 3;
  int response_kind;

  // an access that needs the compute domain gets ERROR from the first cycle of its data phase in which the
  // fabric acts on the compute reset, and OKAY only when the fabric never acted in its data phase. The
  // exception is a held library read or NOVALID access whose answer came in at h2. It completes with OKAY at
  // h3, so its last cycle is the first that the fabric acts in, with the fabric running at h2 and CRST still 0.
  function automatic void response_timelines(input ahb_op_t op, input bit error, input int waits);
    crossing_t kept [$];
    longint first;
    longint last;
    int acting_from;
    bit answered;
    first = hclk_edge - waits - (error ? 1 : 0);
    last = hclk_edge - (error ? 1 : 0);
    if (hclk_edge - first >= HISTORY) begin
      fail($sformatf("%s of %h took %0d wait states, more than the crossing model keeps", op.write ? "write" :
                     "read", op.address, waits));
      return;
    end
    answered = !error && waits > 0 && channel_access(op) && !fabric_in_reset;
    foreach (timelines[i]) begin
      bit match;
      match = timelines[i].acting[hclk_edge - last] == error;
      if (answered && timelines[i].acting[0] && !timelines[i].crst_cycles[0])
        match = 1;
      for (longint cycle = first; cycle < last; cycle++)
        if (timelines[i].acting[hclk_edge - cycle])
          match = 0;
      if (match)
        kept.push_back(timelines[i]);
    end
    if (kept.size() > 0) begin
      timelines = kept;
      if (error)
        response_kind = waits > 0 ? ERROR_HELD : ERROR_AT_ONCE;
      else
        response_kind = timelines[0].acting[0] ? OKAY_AT_H3 : OKAY_BEFORE;
      foreach (timelines[i])
        if (!error && timelines[i].acting[0] != timelines[0].acting[0])
          response_kind = UNKNOWN;
      return;
    end
    acting_from = -1;
    for (longint cycle = last; cycle >= first; cycle--)
      if (timelines[0].acting[hclk_edge - cycle])
        acting_from = int'(cycle - first);
    fail($sformatf("%s of %h got %s after %0d wait states, the fabric acts on the compute reset %s",
                   op.write ? "write" : "read", op.address, error ? "ERROR" : "OKAY", waits,
                   acting_from < 0 ? "in no cycle of its data phase" :
                   $sformatf("from cycle %0d of its data phase", acting_from)));
  endfunction

  // fabric reset tracking and idle bus checks
  task automatic fabric_side();
    forever begin
      @(negedge hclk);
      edge_hresetn = hresetn;
      if (edge_hresetn) begin
        fabric_low_edges = 0;
        fabric_high_edges++;
      end else begin
        fabric_low_edges++;
        fabric_high_edges = 0;
      end
      #(0.375 * hclk_period_ns);
      if (!ahb_check_on)
        continue;
      if (!edge_hresetn && fabric_low_edges < 3)
        continue;
      // a transfer held when the reset came must not hold the bus either
      if (!edge_hresetn && ahb_busy) begin
        if (hreadyout !== 1'b1)
          fail($sformatf("hreadyout %b before hclk edge %0d, %0d edges into a fabric reset", hreadyout,
                         hclk_edge + 1, fabric_low_edges));
        continue;
      end
      if (ahb_busy)
        continue;
      if ($isunknown({hreadyout, hresp}))
        fail($sformatf("unknown hreadyout or hresp at hclk edge %0d", hclk_edge));
      else if (!hreadyout || hresp)
        fail($sformatf("idle bus: hreadyout %b hresp %b before hclk edge %0d", hreadyout, hresp, hclk_edge + 1));
    end
  endtask

  // register and library model
  function automatic bit is_library(input logic [11:0] address);
    return address[11:10] == 2'b01;
  endfunction

  function automatic bit decode_error(input ahb_op_t op);
    if (op.size != 3'd2 || op.address[1:0] != 2'b00)
      return 1;
    if (is_library(op.address))
      return 0;
    return op.address > NOVALID_ADDR;
  endfunction

  function automatic bit channel_access(input ahb_op_t op);
    return (is_library(op.address) && !op.write) || op.address == NOVALID_ADDR;
  endfunction

  function automatic bit needs_compute(input ahb_op_t op);
    return (op.address == CTRL_ADDR && op.write) || channel_access(op);
  endfunction

  // the crossing model decides the response of an access that needs the compute domain
  function automatic int model_response(input ahb_op_t op);
    if (decode_error(op))
      return ERROR;
    if (needs_compute(op))
      return EITHER;
    return OKAY;
  endfunction

  // held by PENDING or SYNCED, so an OKAY completion shows both settled
  function automatic bit held_by_commit(input ahb_op_t op);
    return op.write && (op.address == SET_ADDR || op.address == CAND_EN_ADDR || op.address == CTRL_ADDR) ||
           is_library(op.address);
  endfunction

  function automatic bit held_by_sync(input ahb_op_t op);
    return (op.write && op.address == CTRL_ADDR) || is_library(op.address);
  endfunction

  function automatic bit zero_wait(input ahb_op_t op);
    if (decode_error(op))
      return 1;
    if (is_library(op.address) && !op.write)
      return 0;
    if (op.address == NOVALID_ADDR)
      return 0;
    if (held_by_commit(op) && commit_in_flight)
      return 0;
    if (held_by_sync(op) && synced_model != 1)
      return 0;
    return 1;
  endfunction

  // a library write that completed while a compute reset may have aborted the commit lands in the shadow
  // copy only once the outcome is known
  function automatic void apply_deferred();
    while (deferred_entry.size() > 0) begin
      int entry;
      int half;
      entry = deferred_entry.pop_front();
      half = deferred_half.pop_front();
      library_model[!fabric_copy][entry][32*half +: 32] = deferred_data.pop_front();
      library_known[!fabric_copy][entry][half] = 1;
    end
  endfunction

  // PENDING = 0 before CRST rises shows a completed commit, and after it either outcome
  function automatic void commit_done();
    if (!commit_in_flight || commit_settled() != 0)
      return;
    commit_in_flight = 0;
    current_low = current_high;
    window_change(hclk_ps);
    compute_known = 1;
    compute_copy = fabric_copy;
    commits_done++;
  endfunction

  // the first STATUS read after CRST rose tells a completed commit from an aborted one, by COPY after a
  // swap and by ABORTED after a reload.
  function automatic void settle_commit(input logic [31:0] status);
    bit aborted;
    aborted = swap_model ? status[2] == previous_copy : status[1];
    if (aborted)
      fabric_copy = previous_copy;
    commit_in_flight = 0;
    if (abort_erased)
      aborted_model = 0;
    else if (aborted)
      aborted_model = 1;
    abort_erased = 0;
    apply_deferred();
    outcome_unreported = 1;
    outcome_aborted = aborted;
  endfunction

  function automatic void sync_done();
    if (synced_model == 1)
      return;
    synced_model = 1;
    if (resolve_on_sync) begin
      resolve_on_sync = 0;
      current_low = current_high;
      window_change(hclk_ps);
    end
  endfunction

  function automatic void model_write(input ahb_op_t op);
    int entry;
    int half;
    int version;
    if (is_library(op.address)) begin
      entry = op.address[9:3];
      half = op.address[2];
      if (commit_in_flight) begin
        deferred_entry.push_back(entry);
        deferred_half.push_back(half);
        deferred_data.push_back(op.data);
        return;
      end
      library_model[!fabric_copy][entry][32*half +: 32] = op.data;
      library_known[!fabric_copy][entry][half] = 1;
      return;
    end
    case (op.address)
      SET_ADDR: set_model = op.data[3:0];
      CAND_EN_ADDR: enable_model = op.data[CANDIDATES-1:0];
      CTRL_ADDR: begin
        swap_model = op.data[0];
        previous_copy = fabric_copy;
        fabric_copy = fabric_copy ^ op.data[0];
        version = new_version(fabric_copy, set_model, enable_model);
        current_high = version;
        window_change(hclk_ps + hclk_period_ps);
        commit_in_flight = 1;
        commit_edge = hclk_edge + 1;
      end
      STATUS_ADDR: if (op.data[1]) begin
        // a clear after the abort leaves the outcome to COPY
        if (commit_in_flight && commit_settled() != 0)
          abort_erased = 1;
        aborted_model = 0;
      end
      NOVALID_ADDR: begin
        clear_by_bus = 1;
        clear_from = data_first_edge;
        clear_to = hclk_edge + 1;
      end
      default: ;
    endcase
  endfunction

  function automatic void model_read(input ahb_op_t op, input logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] mask;
    expected = '0;
    mask = '1;
    if (is_library(op.address)) begin
      int entry;
      int half;
      entry = op.address[9:3];
      half = op.address[2];
      expected = library_model[!fabric_copy][entry][32*half +: 32];
      if (!library_known[!fabric_copy][entry][half] || commit_in_flight)
        mask = '0;
    end else begin
      case (op.address)
        SET_ADDR: expected = 32'(set_model);
        CAND_EN_ADDR: expected = 32'(enable_model);
        CTRL_ADDR: begin
          expected = {30'd0, commit_in_flight, swap_model};
          if (commit_in_flight && commit_settled() == 1)
            expected[1] = 0;
          else if (commit_in_flight)
            mask = ~PENDING;
        end
        STATUS_ADDR: begin
          int settled;
          status_timelines(data);
          settled = commit_in_flight ? commit_settled() : 0;
          if (settled == 1)
            settle_commit(data);
          expected = {28'd0, synced_model == 1, fabric_copy, aborted_model == 1, timelines[0].crst};
          if (settled == UNKNOWN)
            mask &= ~(ABORTED | COPY);
          if (synced_model == UNKNOWN)
            mask &= ~(SYNCED | COPY);
          if (commit_in_flight)
            mask &= ~COPY;
        end
        NOVALID_ADDR: begin
          novalid_check_due = 1;
          novalid_read_value = data;
          novalid_first_edge = data_first_edge;
          novalid_last_edge = hclk_edge + 1;
          mask = '0;
        end
        default: mask = '0;
      endcase
    end
    if ((data & mask) != (expected & mask))
      fail($sformatf("read of %h returned %h, expected %h under mask %h", op.address, data, expected, mask));
    if (op.address == CTRL_ADDR && !data[1])
      commit_done();
  endfunction

  // captured is the count of edges after the fabric reset rise that saw the address phase (0 or 1), else 2
  function automatic void ahb_complete(input ahb_op_t op, input bit error, input logic [31:0] data,
                                       input int waits, input int captured);
    int expected;
    // the master treats a transfer that a fabric reset cut short as lost
    if (op.expect_response == LOST) begin
      ahb_results.push_back('{error, data, waits});
      return;
    end
    expected = op.expect_response == MODEL ? model_response(op) : op.expect_response;
    if (expected != EITHER && int'(error) != expected)
      fail($sformatf("%s of %h (size %0d) got %s, expected %s", op.write ? "write" : "read", op.address,
                     op.size, error ? "ERROR" : "OKAY", expected == ERROR ? "ERROR" : "OKAY"));
    if (needs_compute(op) && !decode_error(op))
      response_timelines(op, error, waits);
    data_first_edge = hclk_edge - waits;
    if (captured == 0)
      captured_first++;
    if (captured == 0 && waits == 0)
      fail($sformatf("transfer to %h captured at the first edge after the fabric reset completed at once",
                     op.address));
    if (captured == 0 && waits > 1 && zero_wait(op))
      fail($sformatf("transfer to %h captured at the first edge after the fabric reset took %0d wait states",
                     op.address, waits));
    if (captured > 0 && waits > 0 && zero_wait(op))
      fail($sformatf("%s of %h took %0d wait states, expected none", op.write ? "write" : "read",
                     op.address, waits));
    if (!error && waits == 0 && !op.write && (is_library(op.address) || op.address == NOVALID_ADDR))
      fail($sformatf("read of %h completed without a wait state", op.address));
    if (!error && op.write && op.address == NOVALID_ADDR && waits == 0)
      fail("NOVALID write completed without a wait state");
    if (!error) begin
      if (held_by_commit(op))
        commit_done();
      if (held_by_sync(op))
        sync_done();
      if (op.write)
        model_write(op);
      else
        model_read(op, data);
    end
    ahb_results.push_back('{error, data, waits});
  endfunction

  // the clear that a NOVALID snapshot starts from
  function automatic void ahb_address_phase(input ahb_op_t op);
    if (op.address != NOVALID_ADDR || decode_error(op) || op.write)
      return;
    read_clear_by_bus = clear_by_bus;
    read_clear_from = clear_from;
    read_clear_to = clear_to;
    read_clears = compute_clears;
  endfunction

  function automatic longint clear_time(input bit by_bus, input longint value);
    return by_bus ? hclk_edge_ps(value) : value;
  endfunction

  // no-valid results sampled after from_time and before to_time, both in ps and both included
  function automatic longint none_between(input longint from_time, input longint to_time);
    longint count;
    count = 0;
    foreach (none_times[i])
      if (none_times[i] >= from_time && none_times[i] <= to_time)
        count++;
    return count;
  endfunction

  // results sampled after the last clear completed, which the count holds for certain
  function automatic longint novalid_count();
    return none_between(clear_time(clear_by_bus, clear_to) + 1, clk_ps);
  endfunction

  // a snapshot counts every result sampled before its address phase and none sampled after its completion.
  // A compute reset in between can clear it. Every result up to the completion edge is logged by the
  // next falling edge of hclk, where the last bus clear is also put in ps.
  function automatic void ahb_settle();
    longint first_time;
    longint last_time;
    longint low;
    longint high;
    if (clear_by_bus && clear_to <= hclk_edge) begin
      clear_by_bus = 0;
      clear_from = hclk_edge_ps(clear_from);
      clear_to = hclk_edge_ps(clear_to);
      while (none_times.size() > 0 && none_times[0] < clear_from)
        void'(none_times.pop_front());
    end
    if (!novalid_check_due)
      return;
    novalid_check_due = 0;
    first_time = hclk_edge_ps(novalid_first_edge);
    last_time = hclk_edge_ps(novalid_last_edge);
    low = 0;
    if (read_clears == compute_clears)
      low = none_between(clear_time(read_clear_by_bus, read_clear_to) + 1, first_time - 1);
    high = none_between(clear_time(read_clear_by_bus, read_clear_from), last_time);
    if (novalid_read_value < low || novalid_read_value > high)
      fail($sformatf("NOVALID read %0d, expected %0d to %0d", novalid_read_value, low, high));
  endfunction

  // bus master
  function automatic ahb_op_t write_op(input logic [11:0] address, input logic [31:0] data,
                                       input int expect_response = MODEL);
    ahb_op_t op;
    op.select = 1;
    op.trans = NONSEQ;
    op.write = 1;
    op.address = address;
    op.size = 3'd2;
    op.data = data;
    op.expect_response = expect_response;
    op.other_waits = 0;
    return op;
  endfunction

  function automatic ahb_op_t read_op(input logic [11:0] address, input int expect_response = MODEL);
    ahb_op_t op;
    op = write_op(address, 32'($urandom), expect_response);
    op.write = 0;
    return op;
  endfunction

  function automatic ahb_op_t idle_op(input logic [1:0] trans = IDLE);
    ahb_op_t op;
    op = write_op(12'($urandom), 32'($urandom));
    op.write = $urandom_range(1);
    op.trans = trans;
    return op;
  endfunction

  function automatic ahb_op_t other_op(input int waits);
    ahb_op_t op;
    op = write_op(SET_ADDR, 32'($urandom));
    op.select = 0;
    op.write = $urandom_range(1);
    op.other_waits = waits;
    return op;
  endfunction

  function automatic bit is_ours(input ahb_op_t op);
    return op.select && op.trans[1];
  endfunction

  task automatic drive_address(input ahb_op_t op);
    hsel = op.select;
    htrans = op.trans;
    hwrite = op.write;
    haddr = op.address;
    hsize = op.size;
  endtask

  task automatic drive_idle();
    hsel = 0;
    htrans = IDLE;
    hwrite = 0;
    haddr = 12'($urandom);
    hsize = 3'd2;
  endtask

  // one process runs every bus sequence, so that its checks exist once
  ahb_op_t bus_ops [$];
  bit bus_now;
  bit bus_start;

  task automatic ahb_exec(input ahb_op_t ops [$], input bit at_drive_point = 0);
    ahb_results = {};
    bus_ops = ops;
    bus_now = at_drive_point;
    bus_start = 1;
    wait (!bus_start);
  endtask

  task automatic bus_master();
    int address_op;
    int data_op;
    int waits;
    int other_left;
    int captured;
    bit error_first;
    logic ready;
    logic ready_out;
    logic response;
    logic [31:0] read_data;

    forever begin
      wait (bus_start);
      address_op = 0;
      data_op = -1;
      waits = 0;
      other_left = 0;
      error_first = 0;
      ahb_results = {};
      ahb_busy = 1;
      if (!bus_now)
        @(negedge hclk);
      forever begin
        ahb_settle();
        if (address_op < bus_ops.size())
          drive_address(bus_ops[address_op]);
        else
          drive_idle();
        if (data_op >= 0 && is_ours(bus_ops[data_op]) && bus_ops[data_op].write)
          hwdata = bus_ops[data_op].data;
        else
          hwdata = 32'($urandom);
        other_phase = data_op >= 0 && !bus_ops[data_op].select && bus_ops[data_op].trans[1];
        other_ready = other_left == 0;

        #(0.375 * hclk_period_ns);
        ready = hready;
        ready_out = hreadyout;
        response = hresp;
        read_data = hrdata;
        if ($isunknown({ready_out, response})) begin
          fail($sformatf("unknown hreadyout or hresp at hclk edge %0d", hclk_edge));
          ready = 1;
        end
        if (data_op >= 0 && is_ours(bus_ops[data_op])) begin
          if (!ready_out) begin
            if (response) begin
              if (error_first)
                fail("hresp stays with hreadyout 0 for two cycles");
              error_first = 1;
            end else begin
              if (error_first)
                fail("ERROR response without its second cycle");
              error_first = 0;
              waits++;
            end
            if (waits > AHB_TIMEOUT) begin
              fail($sformatf("transfer to %h hangs", bus_ops[data_op].address));
              finish_run();
            end
          end else begin
            if (response && !error_first)
              fail($sformatf("one-cycle ERROR response to %h", bus_ops[data_op].address));
            if (error_first && !response)
              fail($sformatf("ERROR response to %h lacks hresp in its second cycle", bus_ops[data_op].address));
            if (!response && !bus_ops[data_op].write && $isunknown(read_data))
              fail($sformatf("unknown hrdata from %h", bus_ops[data_op].address));
            ahb_complete(bus_ops[data_op], response, read_data, waits, captured);
            error_first = 0;
            waits = 0;
          end
        end else begin
          if (!ready_out || response)
            fail($sformatf("hreadyout %b hresp %b in a data phase that is not for this slave", ready_out,
                           response));
          if (other_left > 0)
            other_left--;
        end

        if (ready) begin
          if (address_op < bus_ops.size()) begin
            if (is_ours(bus_ops[address_op]))
              ahb_address_phase(bus_ops[address_op]);
            data_op = address_op;
            address_phases++;
            captured = (hresetn && fabric_high_edges < 2) ? fabric_high_edges : 2;
            other_left = bus_ops[data_op].other_waits;
            address_op++;
          end else
            data_op = -1;
        end
        @(negedge hclk);
        if (address_op >= bus_ops.size() && data_op < 0)
          break;
      end
      ahb_settle();
      drive_idle();
      hwdata = 32'($urandom);
      other_phase = 0;
      ahb_busy = 0;
      bus_start = 0;
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, input int expect_response = MODEL);
    ahb_op_t ops [$];
    ops.push_back(write_op(address, data, expect_response));
    ahb_exec(ops);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, input int expect_response = MODEL);
    ahb_op_t ops [$];
    ops.push_back(read_op(address, expect_response));
    ahb_exec(ops);
    data = ahb_results[0].data;
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      output logic [31:0] data);
    for (int attempt = 0; attempt < 400; attempt++) begin
      ahb_read(address, data);
      if ((data & mask) == value)
        return;
    end
    fail($sformatf("register %h never reached %h under mask %h", address, value, mask));
    finish_run();
  endtask

  // waits
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_drained();
    traffic_mode = TRAFFIC_OFF;
    @(negedge clk);
    while (clk_edge < last_accept_edge + LATENCY + 2)
      @(negedge clk);
  endtask

  task automatic send_blocks(input int mode, input longint blocks);
    traffic_left = blocks;
    traffic_mode = mode;
    while (traffic_left != 0)
      @(negedge clk);
    traffic_mode = TRAFFIC_OFF;
    traffic_left = -1;
  endtask

  // library content
  function automatic logic [63:0] random_composition();
    int unsigned counts [4];
    int unsigned left;
    int unsigned order [4];
    left = 16;
    for (int level = 0; level < 3; level++) begin
      counts[level] = $urandom_range(left);
      left -= counts[level];
    end
    counts[3] = left;
    for (int level = 0; level < 4; level++)
      order[level] = level;
    for (int level = 3; level > 0; level--) begin
      int unsigned other;
      int unsigned keep;
      other = $urandom_range(level);
      keep = order[level];
      order[level] = order[other];
      order[other] = keep;
    end
    return composition_entry(counts[order[0]], counts[order[1]], counts[order[2]], counts[order[3]]);
  endfunction

  // style 0: library image, 1: random compositions, 2: equal energies, 3: malformed
  function automatic logic [63:0] set_entry(input int style, input int set, input int k);
    logic [63:0] entry;
    case (style)
      0: entry = library_image[8 * set + k];
      1: entry = random_composition();
      2: begin
        entry = random_composition();
        entry[55:46] = 10'(100 + 50 * $urandom_range(1));
      end
      default: begin
        entry = {$urandom, $urandom};
        case ($urandom_range(3))
          0: entry = random_composition();
          1: entry[45:20] = 26'(multinomial(entry[4:0], entry[9:5], entry[14:10], entry[19:15]) + $urandom_range(2));
          2: begin
            logic [63:0] base;
            base = random_composition();
            entry[19:0] = base[19:0];
          end
          default: ;
        endcase
      end
    endcase
    entry[63:56] = 8'($urandom);
    return entry;
  endfunction

  // a variable bound keeps the simulator from unrolling this loop, which would copy the entry generator
  // into every caller eight times
  int set_size;

  task automatic load_set(input int set, input int style);
    ahb_op_t ops [$];
    for (int k = 0; k < set_size; k++) begin
      logic [63:0] entry;
      logic [11:0] address;
      entry = set_entry(style, set, k);
      address = LIB_ADDR + 12'(8 * (8 * set + k));
      if ($urandom_range(1)) begin
        ops.push_back(write_op(address, entry[31:0]));
        ops.push_back(write_op(address + 12'd4, entry[63:32]));
      end else begin
        ops.push_back(write_op(address + 12'd4, entry[63:32]));
        ops.push_back(write_op(address, entry[31:0]));
      end
    end
    ahb_exec(ops);
  endtask

  // commit, with an immediate read that must still see PENDING
  task automatic commit(input bit swap, input bit wait_done = 1);
    ahb_op_t ops [$];
    logic [31:0] data;
    ops.push_back(write_op(CTRL_ADDR, {31'($urandom), swap}, OKAY));
    ops.push_back(read_op(CTRL_ADDR));
    ahb_exec(ops);
    if (!ahb_results[1].data[1])
      fail("PENDING was 0 right after the CTRL write");
    if (wait_done) begin
      poll(CTRL_ADDR, PENDING, 32'd0, data);
      ahb_read(STATUS_ADDR, data);
    end
  endtask

  task automatic configure(input logic [3:0] set, input logic [CANDIDATES-1:0] enable);
    ahb_op_t ops [$];
    ops.push_back(write_op(SET_ADDR, {28'($urandom), set}));
    ops.push_back(write_op(CAND_EN_ADDR, {24'($urandom), 8'(enable)}));
    ahb_exec(ops);
  endtask

  // resets
  task automatic compute_reset_assert();
    rst_request = 0;
    @(negedge rst_n);
    outcome_unreported = 0;
  endtask

  // report how the commit in flight ended, which the first STATUS read after CRST rose decided
  task automatic resolve_commit(input logic [31:0] status);
    string outcome;
    if (commit_in_flight)
      settle_commit(status);
    if (!outcome_unreported)
      return;
    outcome_unreported = 0;
    outcome = outcome_aborted ? "aborted" : "completed";
    $display("[%0t] commit in flight at the compute reset %s", $realtime, outcome);
  endtask

  task automatic compute_reset_seen();
    logic [31:0] data;
    poll(STATUS_ADDR, CRST, CRST, data);
    resolve_commit(data);
    ahb_read(STATUS_ADDR, data);
    ahb_read(CTRL_ADDR, data);
  endtask

  task automatic compute_reset_release();
    rst_request = 1;
    @(posedge rst_n);
  endtask

  task automatic compute_running();
    logic [31:0] data;
    poll(STATUS_ADDR, CRST, 32'd0, data);
  endtask

  // fabric register reset values in the model
  function automatic void fabric_reset_model();
    apply_deferred();
    set_model = 0;
    enable_model = ALL_ENABLED;
    swap_model = 0;
    aborted_model = 0;
    if (commit_in_flight) begin
      commit_in_flight = 0;
      compute_known = compute_level() == 0;
      compute_copy = fabric_copy;
      resolve_on_sync = 1;
    end
    fabric_copy = (compute_level() == 0 && compute_known) ? compute_copy : 0;
    synced_model = UNKNOWN;
  endfunction

  // call just after an hclk falling edge, once the reset tracking has sampled the pin
  task automatic fabric_reset_assert();
    hresetn = 0;
    fabric_reset_model();
  endtask

  task automatic fabric_synced();
    logic [31:0] data;
    poll(STATUS_ADDR, SYNCED, SYNCED, data);
    sync_done();
    ahb_read(STATUS_ADDR, data);
  endtask

  task automatic check_registers();
    ahb_op_t ops [$];
    ops.push_back(read_op(SET_ADDR));
    ops.push_back(read_op(CAND_EN_ADDR));
    ops.push_back(read_op(CTRL_ADDR));
    ops.push_back(read_op(STATUS_ADDR));
    ahb_exec(ops);
  endtask

  // both resets from time 0, fabric released first
  task automatic bring_up(input bit release_compute = 1);
    logic [31:0] data;
    wait_hclk(6);
    @(negedge hclk);
    #(0.05 * hclk_period_ns);
    hresetn = 1;
    synced_model = UNKNOWN;
    poll(STATUS_ADDR, CRST | SYNCED, CRST | SYNCED, data);
    synced_model = 1;
    check_registers();
    if (release_compute) begin
      compute_reset_release();
      compute_running();
      check_registers();
      ahb_read(NOVALID_ADDR, data);
    end
  endtask

  task automatic start_with_set(input int set, input int style);
    bring_up();
    load_set(set, style);
    configure(4'(set), ALL_ENABLED);
    commit(1);
  endtask

  // tile vectors of the model against the reference functions
  task automatic check_reference();
    logic [131:0] records [TILE_RECORDS];
    int count;
    int bad;
    for (int i = 0; i < TILE_RECORDS; i++)
      records[i] = '1;
    $readmemh("tests/cases/tile_vectors.hex", records);
    count = 0;
    bad = 0;
    for (int i = 0; i < TILE_RECORDS; i++) begin
      logic [63:0] entry;
      logic [23:0] index;
      logic enable;
      if (records[i] === '1)
        break;
      count++;
      entry = {8'd0, records[i][127:72]};
      enable = records[i][128];
      index = records[i][71:48];
      if (records[i][47:44] == 4'hF) begin
        if (enable)
          bad++;
      end else if (records[i][47:44] != 4'(enable && entry_valid(entry, index)) ||
                   records[i][43:12] != unrank(entry, {2'b00, index}) ||
                   records[i][11:0] != 12'(entry_energy(entry))) begin
        bad++;
        if (bad <= 4)
          $display("tile vector %0d: file %h, reference valid %0d labels %h", i, records[i][47:0],
                   enable && entry_valid(entry, index), unrank(entry, {2'b00, index}));
      end
    end
    if (count < 1000)
      fail($sformatf("tests/cases/tile_vectors.hex gave only %0d records", count));
    if (bad > 0)
      fail($sformatf("reference differs from %0d of %0d tile vectors", bad, count));

    if (unrank(composition_entry(16, 0, 0, 0), 0) != 32'h00000000 ||
        unrank(composition_entry(4, 4, 4, 4), 0) != 32'hFFAA5500 ||
        unrank(composition_entry(4, 4, 4, 4), 26'd63062999) != 32'h0055AAFF ||
        unrank(composition_entry(2, 3, 4, 7), 26'd10000000) != 32'h9B43BFB7)
      fail("reference differs from the worked examples");

    for (int i = 0; i < ENTRIES; i++)
      library_image[i] = 'x;
    $readmemh("tests/cases/library.hex", library_image);
    for (int i = 0; i < ENTRIES; i++)
      if ($isunknown(library_image[i])) begin
        fail("tests/cases/library.hex is incomplete");
        break;
      end
  endtask

  // end of run
  task automatic finish_run();
    if (latency_max < 0)
      fail("no result was seen, so no latency was measured");
    else if (latency_min != latency_max)
      fail($sformatf("latency varied from %0d to %0d cycles", latency_min, latency_max));
    else if (latency_max != LATENCY)
      fail($sformatf("latency %0d cycles, expected %0d", latency_max, LATENCY));
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_used[slot] && slot_edge[slot] < clk_edge)
        fail("a result is still outstanding at the end of the run");
    $display("accepted %0d, results %0d, none %0d, commits %0d", accepted_blocks, result_count, none_count,
             commits_done);
    $display("FIGURE latency_cycles %0d", latency_max < 0 ? 0 : latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // runs
  function automatic int run_number(input string name);
    case (name)
      "workload": return 0;
      "quarter": return 1;
      "idle": return 2;
      "swap": return 3;
      "sets": return 4;
      "enables": return 5;
      "creset": return 6;
      "freset": return 7;
      "powerup": return 8;
      "ahb": return 9;
      "scan": return 10;
      "creset_sweep": return 11;
      default: return -1;
    endcase
  endfunction

  task automatic report_window(input realtime from_time, input realtime to_time);
    $display("FIGURE load_from_ns %0d", longint'(from_time));
    $display("FIGURE load_to_ns %0d", longint'(to_time));
  endtask

  task automatic run_workload();
    localparam int BLOCKS = 3000;
    realtime from_time;
    longint throughput;
    logic [31:0] data;
    start_with_set(0, 0);
    measure_on = 1;
    measure_results = 0;
    fork
      send_blocks(TRAFFIC_FULL, BLOCKS);
      begin
        wait (measure_results > 0);
        from_time = $realtime;
      end
    join
    wait_drained();
    measure_on = 0;
    report_window(from_time, $realtime);
    if (measure_results != BLOCKS)
      fail($sformatf("%0d results for %0d blocks", measure_results, BLOCKS));
    throughput = measure_results * 100 / (measure_last - measure_first + 1);
    $display("results %0d over %0d cycles", measure_results, measure_last - measure_first + 1);
    $display("FIGURE throughput_pct %0d", throughput);
    if (throughput != 100)
      fail($sformatf("throughput %0d%% at full load", throughput));
    ahb_read(NOVALID_ADDR, data);
    $display("NOVALID %0d", data);
  endtask

  task automatic run_quarter();
    localparam int BLOCKS = 800;
    realtime from_time;
    longint results_before;
    start_with_set(1, 0);
    results_before = result_count;
    wait_clk(8);
    from_time = $realtime;
    send_blocks(TRAFFIC_QUARTER, BLOCKS);
    report_window(from_time, $realtime);
    wait_drained();
    if (result_count - results_before != BLOCKS)
      fail($sformatf("%0d results for %0d blocks", result_count - results_before, BLOCKS));
  endtask

  task automatic run_idle();
    localparam int IDLE_CYCLES = 3000;
    realtime from_time;
    longint results_before;
    start_with_set(2, 0);
    send_blocks(TRAFFIC_FULL, 600);
    wait_drained();
    results_before = result_count;
    wait_clk(20);
    from_time = $realtime;
    wait_clk(IDLE_CYCLES);
    report_window(from_time, $realtime);
    if (result_count != results_before)
      fail("results while no index was presented");
  endtask

  task automatic run_swap();
    ahb_op_t ops [$];
    logic [31:0] data;
    start_with_set(3, 0);
    scramble_index = 1;
    traffic_mode = TRAFFIC_FULL;
    wait_clk(100);

    load_set(3, 1);
    commit(1);
    wait_clk(120);

    // a reload ignores what was written to the shadow copy
    load_set(3, 2);
    commit(0);
    wait_clk(120);
    commit(1);
    wait_clk(120);

    load_set(5, 1);
    configure(5, ALL_ENABLED);
    commit(1);
    wait_clk(120);
    load_set(5, 3);
    configure(3, ALL_ENABLED);
    commit(0);
    wait_clk(120);

    // two swaps in a row, the second held behind the first
    configure(5, ALL_ENABLED);
    ops.push_back(write_op(CTRL_ADDR, 32'h1, OKAY));
    ops.push_back(write_op(CTRL_ADDR, 32'h1, OKAY));
    ops.push_back(read_op(CTRL_ADDR));
    ahb_exec(ops);
    poll(CTRL_ADDR, PENDING, 32'd0, data);
    ahb_read(STATUS_ADDR, data);
    wait_clk(150);
    wait_drained();
  endtask

  task automatic run_sets();
    int order [8];
    start_with_set(0, 0);
    for (int set = 0; set < SETS; set++)
      load_set(set, set == 4 || set == 9 ? 3 : set == 6 ? 2 : 0);
    commit(1);
    scramble_index = 1;
    traffic_mode = TRAFFIC_FULL;
    order = '{15, 4, 7, 9, 2, 6, 12, 0};
    for (int step = 0; step < 8; step++) begin
      logic [CANDIDATES-1:0] enable;
      enable = step == 5 ? CANDIDATES'($urandom) : ALL_ENABLED;
      // a new SET changes nothing before the commit
      configure(4'(order[step]), enable);
      check_registers();
      wait_clk(80);
      commit(0);
      wait_clk(100);
    end
    wait_drained();
  endtask

  task automatic run_enables();
    logic [CANDIDATES-1:0] patterns [8];
    logic [31:0] data;
    start_with_set(4, 0);
    scramble_index = 1;
    traffic_mode = TRAFFIC_FULL;
    wait_clk(80);
    patterns = '{'0, CANDIDATES'(1), CANDIDATES'(1) << (CANDIDATES - 1), CANDIDATES'(8'hAA),
                 CANDIDATES'(8'h55), CANDIDATES'($urandom), CANDIDATES'($urandom), ALL_ENABLED};
    for (int step = 0; step < 8; step++) begin
      configure(4, patterns[step]);
      commit(0);
      wait_clk(150);
      if (step == 0) begin
        // clear and read under traffic, then exactly after draining
        ahb_write(NOVALID_ADDR, 32'($urandom));
        wait_clk(100);
        ahb_read(NOVALID_ADDR, data);
        wait_drained();
        ahb_write(NOVALID_ADDR, 32'($urandom));
        ahb_read(NOVALID_ADDR, data);
        send_blocks(TRAFFIC_RANDOM, 250);
        wait_drained();
        ahb_read(NOVALID_ADDR, data);
        if (data != 250)
          fail($sformatf("NOVALID %0d after 250 blocks with every candidate disabled", data));
        traffic_mode = TRAFFIC_FULL;
      end
    end

    // each enable decides alone, set and then cleared among the others
    for (int k = 0; k < CANDIDATES; k++) begin
      configure(4, CANDIDATES'(1) << k);
      commit(0);
      wait_clk(100);
      configure(4, ~(CANDIDATES'(1) << k));
      commit(0);
      wait_clk(100);
    end
    ahb_write(CAND_EN_ADDR, 32'hFFFFFFFF);
    ahb_read(CAND_EN_ADDR, data);
    wait_drained();
  endtask

  task automatic run_creset();
    ahb_op_t ops [$];
    logic [31:0] data;
    start_with_set(5, 0);
    traffic_mode = TRAFFIC_FULL;
    wait_clk(150);

    // mid-traffic reset, accesses while CRST is 1
    compute_reset_assert();
    compute_reset_seen();
    ops.push_back(write_op(CTRL_ADDR, 32'h1, ERROR));
    ops.push_back(read_op(LIB_ADDR + 12'h048, ERROR));
    ops.push_back(read_op(NOVALID_ADDR, ERROR));
    ops.push_back(write_op(NOVALID_ADDR, 32'h0, ERROR));
    ops.push_back(write_op(LIB_ADDR + 12'h3F8, 32'($urandom), OKAY));
    ops.push_back(read_op(CTRL_ADDR));
    ops.push_back(read_op(STATUS_ADDR));
    ahb_exec(ops);

    // CRST falls only after the reset handshake, which ends after the compute logic runs again, so a CTRL
    // write in the first hclk cycle after the rise must still get ERROR
    rst_request = 1;
    @(posedge rst_n);
    ops = {};
    ops.push_back(write_op(CTRL_ADDR, 32'h0, ERROR));
    ops.push_back(read_op(STATUS_ADDR));
    ahb_exec(ops);
    compute_running();
    wait_clk(120);
    ahb_read(NOVALID_ADDR, data);
    commit(0);
    wait_clk(150);

    // reset during a commit, ABORTED is sticky until written with 1
    load_set(5, 1);
    commit(1, 0);
    compute_reset_assert();
    compute_reset_seen();
    ahb_write(STATUS_ADDR, ~ABORTED);
    ahb_read(STATUS_ADDR, data);
    ahb_write(STATUS_ADDR, ABORTED);
    ahb_read(STATUS_ADDR, data);
    wait_clk(4);
    rst_request = 1;
    @(posedge rst_n);
    ops = {};
    ops.push_back(write_op(LIB_ADDR + 12'h3F8, 32'($urandom), OKAY));
    ops.push_back(read_op(STATUS_ADDR));
    ops.push_back(read_op(CTRL_ADDR));
    ahb_exec(ops);
    compute_running();
    // the aborted commit never runs later
    wait_clk(200);
    ahb_read(CTRL_ADDR, data);
    configure(5, ALL_ENABLED);
    commit(1);
    wait_clk(150);

    // reset while a CTRL write is held behind a pending commit
    ops = {};
    ops.push_back(write_op(CTRL_ADDR, 32'h1, OKAY));
    ops.push_back(write_op(CTRL_ADDR, 32'h1, ERROR));
    ahb_results = {};
    fork
      ahb_exec(ops);
      begin
        wait (ahb_results.size() > 0);
        compute_reset_assert();
      end
    join
    compute_reset_seen();
    wait_clk(4);
    compute_reset_release();
    compute_running();
    commit(0);
    wait_clk(120);

    // a library write held behind the commit completes once the reset clears PENDING
    load_set(6, 1);
    configure(6, ALL_ENABLED);
    ops = {};
    ops.push_back(write_op(CTRL_ADDR, 32'h1, OKAY));
    ops.push_back(write_op(LIB_ADDR + 12'h1C0, 32'($urandom), OKAY));
    ops.push_back(read_op(STATUS_ADDR));
    ahb_results = {};
    fork
      ahb_exec(ops);
      begin
        wait (ahb_results.size() > 0);
        compute_reset_assert();
      end
    join
    compute_reset_seen();
    ahb_read(LIB_ADDR + 12'h1C0, data, ERROR);
    wait_clk(4);
    compute_reset_release();
    compute_running();
    ahb_read(LIB_ADDR + 12'h1C0, data);

    // a reset of three cycles during a commit, which never runs after it
    configure(5, ALL_ENABLED);
    commit(0, 0);
    compute_reset_assert();
    wait_clk(3);
    compute_reset_release();
    poll(CTRL_ADDR, PENDING, 32'd0, data);
    poll(STATUS_ADDR, CRST, 32'd0, data);
    resolve_commit(data);
    ahb_read(STATUS_ADDR, data);
    wait_clk(200);
    ahb_read(CTRL_ADDR, data);
    commit(0);
    wait_clk(100);

    // reset while a library read and a NOVALID read wait for the compute domain
    ops = {};
    ops.push_back(read_op(LIB_ADDR + 12'h010));
    ops.push_back(read_op(NOVALID_ADDR));
    fork
      ahb_exec(ops);
      begin
        @(negedge hclk);
        compute_reset_assert();
      end
    join
    $display("library read %s, NOVALID read %s while CRST rose", ahb_results[0].error ? "ERROR" : "OKAY",
             ahb_results[1].error ? "ERROR" : "OKAY");
    compute_reset_seen();
    wait_clk(4);
    compute_reset_release();
    compute_running();
    commit(0);
    wait_clk(120);
    held_sweep();
    wait_drained();
    if (ignored_after_rise < 2)
      fail("no index was presented in the two edges after rst_n rose");
  endtask

  // held library read and NOVALID accesses against a compute reset
  localparam logic [11:0] HELD_LIB_ADDR = LIB_ADDR + 12'h0A8;
  localparam int HELD_SPAN_HCLK = 4;
  localparam int HELD_SPAN_CLK = 5;
  localparam int HELD_GAP = 60;

  function automatic string response_name(input int kind);
    case (kind)
      OKAY_BEFORE: return "OKAY before the reset";
      OKAY_AT_H3: return "OKAY at h3";
      ERROR_HELD: return "ERROR while held";
      ERROR_AT_ONCE: return "ERROR at once";
      default: return "not decided";
    endcase
  endfunction

  // rst_n falls at the first clk falling edge after delay clk rising edges, counted from the hclk falling edge
  // that drives the address phase
  task automatic held_point(input ahb_op_t op, input int delay, output int kind);
    ahb_op_t ops [$];
    logic [31:0] data;
    ops.push_back(op);
    response_kind = UNKNOWN;
    fork
      ahb_exec(ops);
      begin
        @(negedge hclk);
        wait_clk(delay);
        compute_reset_assert();
      end
    join
    kind = response_kind;
    $display("%s of %h, reset after %0d clk cycles: %s after %0d wait states", op.write ? "write" : "read",
             op.address, delay, response_name(kind), ahb_results[0].waits);
    compute_reset_seen();
    wait_clk(4);
    compute_reset_release();
    compute_running();
    wait_clk(HELD_GAP);
    ahb_read(NOVALID_ADDR, data);
  endtask

  // the model knows the entry that is read, so every OKAY read of it is checked for its data
  task automatic held_sweep();
    int last;
    ahb_write(HELD_LIB_ADDR, 32'($urandom));

    // the answer takes about four hclk cycles and a few clk cycles
    last = int'($ceil(HELD_SPAN_HCLK * hclk_period_ns / period_ns)) + HELD_SPAN_CLK;
    for (int access = 0; access < 3; access++) begin
      int counts [4];
      int undecided;
      string name;
      counts = '{0, 0, 0, 0};
      undecided = 0;
      for (int delay = 0; delay <= last; delay++) begin
        ahb_op_t op;
        int kind;
        case (access)
          0: op = read_op(HELD_LIB_ADDR);
          1: op = read_op(NOVALID_ADDR);
          default: op = write_op(NOVALID_ADDR, 32'($urandom));
        endcase
        held_point(op, delay, kind);
        if (kind == UNKNOWN)
          undecided++;
        else
          counts[kind]++;
      end
      name = access == 0 ? "library read" : access == 1 ? "NOVALID read" : "NOVALID clear";
      $display("held %s: %0d %s, %0d %s, %0d %s, %0d %s, %0d not decided", name,
               counts[OKAY_BEFORE], response_name(OKAY_BEFORE), counts[OKAY_AT_H3], response_name(OKAY_AT_H3),
               counts[ERROR_HELD], response_name(ERROR_HELD), counts[ERROR_AT_ONCE], response_name(ERROR_AT_ONCE),
               undecided);
      // the window must reach from an access that the reset refuses to one that completes before it
      for (int kind = OKAY_BEFORE; kind <= ERROR_HELD; kind++)
        if (counts[kind] == 0)
          fail($sformatf("held %s: no point with %s", name, response_name(kind)));
    end
  endtask

  // commit write against a short compute reset
  localparam int SWEEP_SET = 11;
  localparam int SWEEP_SHORT = 3;
  localparam int SWEEP_LONG = 10;
  localparam int SWEEP_BEFORE_HCLK = 3;
  localparam int SWEEP_BEFORE_CLK = 14;
  localparam int SWEEP_AFTER = 10;
  localparam int SWEEP_READS = 36;
  localparam int SWEEP_WATCH = 200;

  localparam int REFUSED = 0;
  localparam int ABORTED_COMMIT = 1;
  localparam int COMPLETED = 2;
  localparam int AFTER_RESET = 3;

  function automatic string outcome_name(input int outcome);
    case (outcome)
      REFUSED: return "refused";
      ABORTED_COMMIT: return "aborted";
      COMPLETED: return "completed";
      default: return "after the reset";
    endcase
  endfunction

  // the first point leaves time for a whole commit, about 16 clk and 3 hclk cycles, to complete before
  // the fabric acts on the reset.
  function automatic int sweep_before();
    return SWEEP_BEFORE_HCLK + int'($ceil(SWEEP_BEFORE_CLK * period_ns / hclk_period_ns));
  endfunction

  // rst_n falls at the first clk falling edge after hclk edge start + lead, or one clk cycle later when
  // phase is 1, and the CTRL write completes offset hclk edges after that hclk edge. Every other transfer
  // is a STATUS read, so that CRST, ABORTED and COPY are seen at each hclk edge around the write.
  task automatic sweep_point(input int cycles, input int phase, input int offset, output int outcome);
    ahb_op_t ops [$];
    ahb_result_t seen [$];
    logic [31:0] data;
    longint start;
    longint release_edge;
    int lead;
    int write_at;
    int rise;
    bit old_copy;
    bit switched;
    string point;

    point = $sformatf("pulse %0d, phase %0d, offset %0d", cycles, phase, offset);
    load_set(SWEEP_SET, 1);
    configure(4'(SWEEP_SET), ALL_ENABLED);
    old_copy = fabric_copy;

    lead = sweep_before() + 4;
    write_at = lead - 2 + offset;
    for (int i = 0; i < SWEEP_READS; i++)
      ops.push_back(i == write_at ? write_op(CTRL_ADDR, {31'($urandom), 1'b1}) : read_op(STATUS_ADDR));
    @(posedge hclk);
    start = hclk_edge;
    fork
      ahb_exec(ops);
      begin
        while (hclk_edge < start + lead)
          @(posedge hclk);
        if (phase != 0)
          @(posedge clk);
        compute_reset_assert();
        wait_clk(cycles);
        compute_reset_release();
        release_edge = clk_edge;
      end
    join
    seen = ahb_results;

    // first read of CRST as 1
    rise = -1;
    for (int i = 0; i < SWEEP_READS; i++)
      if (i != write_at && rise < 0 && seen[i].data[0])
        rise = i;
    if (rise < 0) begin
      fail($sformatf("%s: CRST never read 1", point));
      finish_run();
    end
    data = seen[SWEEP_READS - 1].data;
    if (data[0])
      poll(STATUS_ADDR, CRST, 32'd0, data);

    if (seen[write_at].error) begin
      // CRST is 1 in the data phase, so one neighbour read shows it
      if (!seen[write_at - 1].data[0] && !seen[write_at + 1].data[0])
        fail($sformatf("%s: CTRL write got ERROR, CRST read 0 just before and after it", point));
      outcome = REFUSED;
    end else begin
      if (seen[write_at - 1].data[0] && seen[write_at + 1].data[0])
        fail($sformatf("%s: CTRL write got OKAY, CRST read 1 just before and after it", point));
      if (rise < write_at) begin
        poll(CTRL_ADDR, PENDING, 32'd0, data);
        ahb_read(STATUS_ADDR, data);
        outcome = AFTER_RESET;
      end else begin
        // aborted if and only if COPY had not switched when CRST rose
        switched = 0;
        for (int i = write_at + 1; i < rise; i++)
          if (seen[i].data[2] != old_copy)
            switched = 1;
        resolve_commit(data);
        if (data[1] == switched)
          fail($sformatf("%s: ABORTED %0d after CRST rose with COPY %sswitched", point, data[1],
                         switched ? "" : "not "));
        outcome = switched ? COMPLETED : ABORTED_COMMIT;
      end
    end

    // ABORTED rises with CRST, and only for a commit that was still pending
    for (int i = 0; i < SWEEP_READS; i++)
      if (i != write_at && seen[i].data[1] != (outcome == ABORTED_COMMIT && i >= rise))
        fail($sformatf("%s: ABORTED read %0d at transfer %0d, CRST first read 1 at transfer %0d", point,
                       seen[i].data[1], i, rise));
    if (outcome == REFUSED)
      for (int i = 0; i < SWEEP_READS; i++)
        if (i != write_at && seen[i].data[2] != old_copy)
          fail($sformatf("%s: COPY changed after a refused CTRL write", point));

    // the reset disabled every tile, and a late commit would enable them again
    while (clk_edge < release_edge + SWEEP_WATCH)
      @(posedge clk);
    ahb_read(CTRL_ADDR, data);
    ahb_read(STATUS_ADDR, data);
    $display("%s: %s, STATUS %h", point, outcome_name(outcome), data);

    // clean state for the next point
    ahb_write(STATUS_ADDR, ABORTED);
    ahb_read(STATUS_ADDR, data);
    commit(0);
    wait_clk(30);
  endtask

  task automatic run_creset_sweep();
    int lengths [2];
    int points;
    start_with_set(SWEEP_SET, 0);
    traffic_mode = TRAFFIC_FULL;
    wait_clk(100);

    lengths = '{SWEEP_SHORT, SWEEP_LONG};
    points = 0;
    for (int length = 0; length < 2; length++)
      for (int phase = 0; phase < 2; phase++) begin
        int counts [4];
        int last;
        counts = '{0, 0, 0, 0};
        last = int'($ceil(lengths[length] * period_ns / hclk_period_ns)) + SWEEP_AFTER;
        for (int offset = -sweep_before(); offset <= last; offset++) begin
          int outcome;
          sweep_point(lengths[length], phase, offset, outcome);
          counts[outcome]++;
          points++;
        end
        $display("pulse %0d, phase %0d: refused %0d, aborted %0d, completed %0d, after the reset %0d",
                 lengths[length], phase, counts[REFUSED], counts[ABORTED_COMMIT], counts[COMPLETED],
                 counts[AFTER_RESET]);
        // the window must reach from a commit that beats the reset to one that follows it
        for (int kind = 0; kind < 4; kind++)
          if (counts[kind] == 0)
            fail($sformatf("pulse %0d, phase %0d: no point %s", lengths[length], phase, outcome_name(kind)));
      end
    $display("sweep points %0d", points);
    wait_drained();
  endtask

  task automatic fabric_reset_pulse(input int cycles, input ahb_op_t first [$]);
    @(negedge hclk);
    #(0.05 * hclk_period_ns);
    fabric_reset_assert();
    repeat (cycles)
      @(negedge hclk);
    #(0.05 * hclk_period_ns);
    hresetn = 1;
    ahb_exec(first, 1);
  endtask

  // the reset falls right after the address phase of op, while the slave holds it
  task automatic fabric_reset_during(input ahb_op_t op, input int cycles);
    ahb_op_t ops [$];
    int phases;
    ops.push_back(op);
    phases = address_phases;
    fork
      ahb_exec(ops);
      begin
        wait (address_phases != phases);
        @(negedge hclk);
        #(0.05 * hclk_period_ns);
        fabric_reset_assert();
        repeat (cycles)
          @(negedge hclk);
        #(0.05 * hclk_period_ns);
        hresetn = 1;
      end
    join
  endtask

  task automatic run_freset();
    ahb_op_t ops [$];
    logic [31:0] data;
    start_with_set(6, 0);
    traffic_mode = TRAFFIC_FULL;
    wait_clk(150);

    // mid-traffic, with accesses from the first cycle after the rise
    ops.push_back(write_op(SET_ADDR, 32'h6, OKAY));
    ops.push_back(write_op(LIB_ADDR + 12'h050, 32'($urandom), OKAY));
    ops.push_back(read_op(STATUS_ADDR));
    ops.push_back(read_op(LIB_ADDR + 12'h050));
    ops.push_back(read_op(SET_ADDR));
    ops.push_back(write_op(CTRL_ADDR, 32'h0, OKAY));
    ops.push_back(read_op(CTRL_ADDR));
    fabric_reset_pulse(4, ops);
    if (!ahb_results[6].data[1])
      fail("PENDING was 0 right after the CTRL write");
    poll(CTRL_ADDR, PENDING, 32'd0, data);
    fabric_synced();
    check_registers();
    ahb_read(NOVALID_ADDR, data);
    wait_clk(150);

    // during a commit, with the reset two hclk cycles after the CTRL write so that the compute domain
    // has taken the request
    load_set(7, 1);
    configure(7, ALL_ENABLED);
    commit(1, 0);
    wait_hclk(2);
    ops = {};
    ops.push_back(read_op(STATUS_ADDR));
    ops.push_back(read_op(CTRL_ADDR));
    fabric_reset_pulse(5, ops);
    if (ahb_results[0].data != 32'h0)
      fail($sformatf("STATUS %h before the read-back after a fabric reset, expected 0", ahb_results[0].data));
    fabric_synced();
    check_registers();
    wait_clk(150);

    // a fabric reset starts no commit, and the next commit works
    load_set(8, 0);
    configure(8, ALL_ENABLED);
    commit(1);
    wait_clk(150);

    // a transfer taken at the second edge after the rise has no wait state
    ops = {};
    ops.push_back(idle_op(IDLE));
    ops.push_back(write_op(SET_ADDR, 32'h3, OKAY));
    ops.push_back(read_op(SET_ADDR));
    ops.push_back(read_op(STATUS_ADDR));
    fabric_reset_pulse(3, ops);
    if (ahb_results[0].waits != 0)
      fail($sformatf("SET write taken at the second edge after the rise took %0d wait states",
                     ahb_results[0].waits));
    fabric_synced();
    check_registers();

    // reads held by the channel when the reset falls are lost, and hreadyout rises within the reset
    fabric_reset_during(read_op(NOVALID_ADDR, LOST), 4);
    if (ahb_results[0].waits < 2)
      fail($sformatf("NOVALID read ended after %0d wait states, before the reset reached the slave",
                     ahb_results[0].waits));
    fabric_synced();
    check_registers();
    fabric_reset_during(read_op(LIB_ADDR + 12'h240, LOST), 6);
    fabric_synced();
    ahb_read(NOVALID_ADDR, data);
    configure(8, ALL_ENABLED);
    commit(0);
    wait_clk(150);
    wait_drained();
    if (captured_first != 2)
      fail($sformatf("%0d transfers captured at the first edge after a fabric reset, expected 2", captured_first));
  endtask

  task automatic run_powerup();
    ahb_op_t ops [$];
    logic [31:0] data;
    bring_up(0);

    // preload while the compute domain is in reset
    load_set(0, 0);
    load_set(1, 0);
    ops.push_back(write_op(CTRL_ADDR, 32'h1, ERROR));
    ops.push_back(read_op(LIB_ADDR + 12'h000, ERROR));
    ops.push_back(read_op(NOVALID_ADDR, ERROR));
    ops.push_back(write_op(NOVALID_ADDR, 32'h0, ERROR));
    ops.push_back(read_op(CTRL_ADDR));
    ops.push_back(read_op(STATUS_ADDR));
    ahb_exec(ops);

    // indexes and a CTRL write from the first cycle after the rise
    traffic_mode = TRAFFIC_FULL;
    wait_clk(20);
    rst_request = 1;
    @(posedge rst_n);
    ops = {};
    ops.push_back(write_op(CTRL_ADDR, 32'h1, ERROR));
    ops.push_back(read_op(STATUS_ADDR));
    ahb_exec(ops);
    compute_running();
    wait_clk(100);

    configure(0, ALL_ENABLED);
    commit(1);
    wait_clk(150);
    load_set(1, 0);
    configure(1, ALL_ENABLED);
    commit(1);
    wait_clk(150);
    wait_drained();
    ahb_read(NOVALID_ADDR, data);
    if (ignored_after_rise < 2)
      fail("no index was presented in the two edges after rst_n rose");
  endtask

  task automatic run_ahb();
    ahb_op_t ops [$];
    ahb_op_t op;
    logic [31:0] data;
    logic [11:0] unmapped [8];
    start_with_set(9, 0);
    scramble_index = 1;
    traffic_percent = 60;
    traffic_mode = TRAFFIC_RANDOM;

    // decode errors have no effect
    unmapped = '{12'h014, 12'h018, 12'h020, 12'h1FC, 12'h3FC, 12'h800, 12'hA04, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      ops.push_back(write_op(unmapped[i], 32'($urandom), ERROR));
      ops.push_back(read_op(unmapped[i], ERROR));
    end
    ahb_exec(ops);
    ops = {};
    op = write_op(SET_ADDR, 32'h5, ERROR);
    op.size = 3'd0;
    ops.push_back(op);
    op.size = 3'd1;
    ops.push_back(op);
    op.size = 3'd3;
    ops.push_back(op);
    op = write_op(LIB_ADDR + 12'h048, 32'($urandom), ERROR);
    op.size = 3'd1;
    ops.push_back(op);
    op = read_op(STATUS_ADDR, ERROR);
    op.size = 3'd0;
    ops.push_back(op);
    op = read_op(CAND_EN_ADDR, ERROR);
    op.size = 3'd4;
    ops.push_back(op);
    op = read_op(LIB_ADDR, ERROR);
    op.size = 3'd1;
    ops.push_back(op);
    ops.push_back(write_op(SET_ADDR + 12'd1, 32'h3, ERROR));
    ops.push_back(read_op(CAND_EN_ADDR + 12'd2, ERROR));
    ops.push_back(write_op(LIB_ADDR + 12'd1, 32'($urandom), ERROR));
    ops.push_back(read_op(LIB_ADDR + 12'd6, ERROR));
    ops.push_back(write_op(CTRL_ADDR + 12'd3, 32'h1, ERROR));
    ops.push_back(read_op(NOVALID_ADDR + 12'd2, ERROR));
    ops.push_back(write_op(NOVALID_ADDR + 12'd1, 32'h0, ERROR));
    ahb_exec(ops);
    check_registers();

    // transfers that are not for this slave
    ops = {};
    ops.push_back(idle_op(IDLE));
    ops.push_back(idle_op(BUSY));
    op = idle_op(IDLE);
    op.select = 0;
    ops.push_back(op);
    ops.push_back(other_op(0));
    ops.push_back(other_op(3));
    ops.push_back(write_op(SET_ADDR, 32'hC));
    ops.push_back(other_op(2));
    ops.push_back(read_op(SET_ADDR));
    ops.push_back(idle_op(BUSY));
    op = read_op(CAND_EN_ADDR);
    op.trans = SEQ;
    ops.push_back(op);
    op = write_op(SET_ADDR, 32'h9);
    op.trans = SEQ;
    ops.push_back(op);
    ops.push_back(read_op(SET_ADDR));
    ahb_exec(ops);

    // back to back, reserved bits read 0
    ops = {};
    ops.push_back(write_op(SET_ADDR, 32'hFFFFFFF9));
    ops.push_back(write_op(CAND_EN_ADDR, 32'hFFFFFF3C));
    ops.push_back(read_op(SET_ADDR));
    ops.push_back(read_op(CAND_EN_ADDR));
    ops.push_back(read_op(STATUS_ADDR));
    ops.push_back(write_op(LIB_ADDR + 12'h108, 32'($urandom)));
    ops.push_back(read_op(LIB_ADDR + 12'h108));
    ops.push_back(write_op(LIB_ADDR + 12'h10C, 32'($urandom)));
    ops.push_back(write_op(LIB_ADDR + 12'h108, 32'($urandom)));
    ops.push_back(read_op(LIB_ADDR + 12'h10C));
    ops.push_back(read_op(LIB_ADDR + 12'h108));
    ops.push_back(read_op(CTRL_ADDR));
    ops.push_back(read_op(NOVALID_ADDR));
    ops.push_back(write_op(STATUS_ADDR, 32'hFFFFFFFF));
    ops.push_back(read_op(STATUS_ADDR));
    ops.push_back(read_op(SET_ADDR));
    ahb_exec(ops);

    // writes during a pending commit are held and do not change it
    load_set(9, 1);
    configure(9, ALL_ENABLED);
    ops = {};
    ops.push_back(write_op(CTRL_ADDR, 32'h1, OKAY));
    ops.push_back(write_op(SET_ADDR, 32'h3));
    ops.push_back(write_op(CAND_EN_ADDR, 32'h5A));
    ops.push_back(write_op(LIB_ADDR + 12'h0C8, 32'($urandom)));
    ops.push_back(read_op(LIB_ADDR + 12'h0C8));
    ops.push_back(read_op(CTRL_ADDR));
    ops.push_back(read_op(STATUS_ADDR));
    ahb_exec(ops);
    if (ahb_results[1].waits < 4)
      fail($sformatf("SET write during a pending commit took only %0d wait states", ahb_results[1].waits));
    if (ahb_results[5].data[1])
      fail("PENDING still 1 after a held write completed");
    wait_clk(100);

    // a CTRL write while pending starts a second commit
    load_set(9, 2);
    configure(9, ALL_ENABLED);
    ops = {};
    ops.push_back(write_op(CTRL_ADDR, 32'h1, OKAY));
    ops.push_back(write_op(CTRL_ADDR, 32'h0, OKAY));
    ops.push_back(read_op(CTRL_ADDR));
    ahb_exec(ops);
    if (ahb_results[1].waits < 4)
      fail($sformatf("CTRL write during a pending commit took only %0d wait states", ahb_results[1].waits));
    poll(CTRL_ADDR, PENDING, 32'd0, data);
    ahb_read(STATUS_ADDR, data);
    wait_clk(100);

    // NOVALID clear and count under traffic, then exactly after draining
    ahb_write(NOVALID_ADDR, 32'($urandom));
    wait_clk(200);
    ahb_read(NOVALID_ADDR, data);
    wait_drained();
    ahb_read(NOVALID_ADDR, data);
    ahb_write(NOVALID_ADDR, 32'($urandom));
    ahb_read(NOVALID_ADDR, data);
    if (data != 0)
      fail("NOVALID not cleared");
    send_blocks(TRAFFIC_RANDOM, 300);
    wait_drained();
    ahb_read(NOVALID_ADDR, data);
    if (data != novalid_count())
      fail($sformatf("NOVALID %0d, %0d no-valid results seen", data, novalid_count()));
  endtask

  // scan_out changes only through the lockup at the chain end, which is open while clk is low
  task automatic scan_monitor();
    forever begin
      @(scan_out);
      if (scan_watch && clk !== 1'b0)
        fail($sformatf("scan_out changed to %h while clk was high", scan_out));
    end
  endtask

  // every chain must return what was shifted in, possibly inverted, after an unknown number of flops
  task automatic check_chains();
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int delay;
      bit inverted;
      delay = -1;
      inverted = 0;
      for (int shift = 0; shift <= SCAN_DEPTH && delay < 0; shift++)
        for (int invert = 0; invert < 2 && delay < 0; invert++) begin
          bit match;
          match = 1;
          for (int n = shift; n < SCAN_CYCLES && match; n++)
            if (scan_seen[n][chain] !== (scan_driven[n - shift][chain] ^ 1'(invert)))
              match = 0;
          if (match) begin
            delay = shift;
            inverted = 1'(invert);
          end
        end
      if (delay < 0)
        fail($sformatf("scan_out[%0d] does not follow scan_in[%0d] within %0d shift cycles", chain, chain,
                       SCAN_DEPTH));
      else if (inverted)
        $display("scan chain %0d: %0d cycles from scan_in to scan_out, inverted", chain, delay);
      else
        $display("scan chain %0d: %0d cycles from scan_in to scan_out", chain, delay);
    end
  endtask

  task automatic run_scan();
    start_with_set(10, 0);
    scramble_index = 1;
    send_blocks(TRAFFIC_FULL, 300);
    wait_drained();

    // shift mode, with the result and bus checks off because every flop is in a chain
    output_check_on = 0;
    ahb_check_on = 0;
    @(negedge clk);
    clk_half = SHIFT_PERIOD / 2.0;
    shift_clocks = 1;
    wait_clk(4);
    #(SCAN_IN_DELAY);
    scan_en = 1;
    for (int n = 0; n < SCAN_CYCLES; n++)
      scan_driven[n] = SCAN_CHAINS'($urandom);
    scan_watch = 1;
    for (int n = 0; n < SCAN_CYCLES; n++) begin
      @(posedge clk);
      #(SCAN_IN_DELAY);
      scan_in = scan_driven[n];
      #(SHIFT_PERIOD - 2.0 * SCAN_IN_DELAY);
      scan_seen[n] = scan_out;
    end
    scan_watch = 0;
    scan_en = 0;
    check_chains();
  endtask

  task automatic run_test(input int number);
    case (number)
      0: run_workload();
      1: run_quarter();
      2: run_idle();
      3: run_swap();
      4: run_sets();
      5: run_enables();
      6: run_creset();
      7: run_freset();
      8: run_powerup();
      9: run_ahb();
      10: run_scan();
      11: run_creset_sweep();
      default: ;
    endcase
  endtask

  initial begin
    int test_number;
    real watchdog_ns;
    real offsets [12];

    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    in_valid = 0;
    in_index = '0;
    hsel = 0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
    scan_en = 0;
    scan_in = '0;
    other_phase = 0;
    other_ready = 1;

    errors = 0;
    clk_edge = 0;
    hclk_edge = 0;
    version_count = 1;
    version_enable[0] = '0;
    for (int k = 0; k < CANDIDATES; k++)
      version_entry[0][k] = '0;
    current_low = 0;
    current_high = 0;
    version_floor = 0;
    set_model = 0;
    enable_model = ALL_ENABLED;
    swap_model = 0;
    aborted_model = 0;
    synced_model = UNKNOWN;
    fabric_copy = 0;
    previous_copy = 0;
    commit_in_flight = 0;
    commit_edge = 0;
    abort_erased = 0;
    outcome_unreported = 0;
    outcome_aborted = 0;
    compute_known = 0;
    compute_copy = 0;
    resolve_on_sync = 0;
    commits_done = 0;
    for (int copy = 0; copy < 2; copy++)
      for (int entry = 0; entry < ENTRIES; entry++) begin
        library_model[copy][entry] = '0;
        library_known[copy][entry][0] = 0;
        library_known[copy][entry][1] = 0;
      end
    none_times = {};
    none_pending = 0;
    clear_by_bus = 0;
    clear_from = 0;
    clear_to = -1;
    compute_clears = 0;
    read_clear_by_bus = 0;
    read_clear_from = 0;
    read_clear_to = -1;
    read_clears = 0;
    novalid_first_edge = 0;
    novalid_last_edge = 0;
    novalid_check_due = 0;
    novalid_read_value = 0;
    window_from = {-1};
    window_low = {0};
    window_high = {0};
    timelines = {};
    timelines.push_back('{level: 1, level_time: -1000, level_meta: 1, level_sync: 1, crst: 0, crst_time: -1000,
                          crst_meta: 0, crst_sync: 0, crst_cycles: '0, acting: '0, rise_edge: -1});
    rst_samples = '1;
    hresetn_samples = '0;
    fabric_in_reset = 1;
    clk_ps = 0;
    hclk_ps = 0;
    hclk_period_ps = 0;
    for (int i = 0; i < EDGE_TIMES; i++)
      hclk_times[i] = 0;
    data_first_edge = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_used[slot] = 0;
      slot_edge[slot] = 0;
      slot_index[slot] = 0;
      slot_low[slot] = 0;
      slot_high[slot] = 0;
    end
    output_check_on = 0;
    rst_high_edges = 0;
    rst_low_edges = 0;
    accepted_blocks = 0;
    result_count = 0;
    none_count = 0;
    latency_min = 1000;
    latency_max = -1;
    last_accept_edge = 0;
    ignored_after_rise = 0;
    captured_first = 0;
    address_phases = 0;
    shift_clocks = 0;
    scan_watch = 0;
    for (int n = 0; n < SCAN_CYCLES; n++) begin
      scan_driven[n] = '0;
      scan_seen[n] = '0;
    end
    measure_on = 0;
    measure_first = 0;
    measure_last = 0;
    measure_results = 0;
    rst_request = 0;
    traffic_mode = TRAFFIC_OFF;
    traffic_percent = 50;
    traffic_left = -1;
    scramble_index = 0;
    edge_valid = 0;
    edge_index = 0;
    edge_rst = 0;
    ahb_busy = 0;
    ahb_check_on = 0;
    bus_now = 0;
    bus_start = 0;
    set_size = 8;
    fabric_low_edges = 0;
    fabric_high_edges = 0;
    edge_hresetn = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns))
      hclk_period_ns = 2.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    test_number = run_number(test_name);
    // a different hclk phase in each run, away from the clk edges and sample points
    offsets = '{0.31, 0.43, 0.57, 0.69, 0.19, 0.93, 0.81, 0.07, 0.47, 0.13, 0.61, 0.87};
    hclk_offset = (test_number >= 0 ? offsets[test_number] : 0.31) * period_ns;
    clk_half = period_ns / 2.0;
    hclk_half = hclk_period_ns / 2.0;
    $timeformat(-9, 3, " ns", 12);
    $display("run %s, clk period %0.3f ns, hclk period %0.3f ns", test_name, period_ns, hclk_period_ns);

    fork
      forever begin
        #(clk_half);
        clk_edge++;
        crossing_clk_edge();
        clk = 1;
        #(clk_half);
        clk = 0;
      end
      begin
        #(hclk_offset);
        forever begin
          if (shift_clocks) begin
            @(posedge clk);
            #(SHIFT_SKEW);
            hclk_edge++;
            crossing_hclk_edge();
            hclk = 1;
            @(negedge clk);
            #(SHIFT_SKEW);
            hclk = 0;
          end else begin
            hclk_edge++;
            crossing_hclk_edge();
            hclk = 1;
            #(hclk_half);
            hclk = 0;
            #(hclk_half);
          end
        end
      end
      compute_side();
      scan_monitor();
      fabric_side();
      bus_master();
      begin
        wait_clk(6);
        output_check_on = 1;
      end
      begin
        wait_hclk(4);
        ahb_check_on = 1;
      end
    join_none

    check_reference();
    if (test_number < 0) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end

    watchdog_ns = WATCHDOG_CLK * period_ns + WATCHDOG_HCLK * hclk_period_ns;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog after %0.1f ns", watchdog_ns));
        finish_run();
      end
    join_none

    run_test(test_number);
    finish_run();
  end

endmodule
