`timescale 1ns/1ps

module link_reset_tb;
  import dm_chan_pkg::*;

  localparam int FABRIC_RESET_EDGES = 4;
  localparam int START_EDGES = 6;
  localparam int FIRST_EDGE = 8;
  localparam int AFTER_EDGES = 4;
  localparam int POINT_EDGES = 400;
  localparam int SHOWN_FAILURES = 12;
  localparam int LENGTHS = 4;
  localparam int RESET_LENGTH [LENGTHS] = '{3, 4, 10, 40};
  localparam real RELEASE_AT [3] = '{0.15, 0.45, 0.75};

  // kinds of request
  localparam int ASK_COMMIT = 0;
  localparam int ASK_LIB_READ = 1;
  localparam int ASK_NV_READ = 2;
  localparam int ASK_NV_CLEAR = 3;
  localparam int ASK_READBACK = 4;
`ifdef DM_SINGLE_PORT
  localparam int ASK_LIB_WRITE = 5;
  localparam int KINDS = 6;
  localparam int NEXT_KINDS = 5;
  localparam int NEXT_KIND [NEXT_KINDS] = '{ASK_COMMIT, ASK_LIB_READ, ASK_NV_READ, ASK_NV_CLEAR, ASK_LIB_WRITE};
`else
  localparam int KINDS = 5;
`endif

  // outcomes of one request
  localparam int NONE = 0;
  localparam int OKAY = 1;
  localparam int ERROR = 2;
  localparam int COMPLETED = 3;
  localparam int ABORTED = 4;
  localparam int SYNCED_BY_RESET = 5;

  localparam int IDLE = 0;
  localparam int OPEN = 1;
  localparam int CLOSING = 2;
  localparam int DONE = 3;

  typedef struct packed {
    logic [2:0] op;
    logic       copy;
    logic [3:0] set;
    logic [7:0] enables;
    logic [6:0] entry;
    logic       half;
`ifdef DM_SINGLE_PORT
    logic [31:0] data;
`endif
  } command_t;

  typedef struct packed {
    command_t    command;
    logic [31:0] data;
    logic        known;
    logic        copy;
  } run_t;

  typedef struct {
    int       kind;
    int       state;
    int       outcome;
    int       asked;
    int       decided;
    int       free_from;
    command_t want;
  } access_t;

  // after-edge values of the fabric side, one entry per hclk edge of a point
  typedef struct {
    realtime    at;
    bit         running;
    logic       req;
    logic [2:0] hold_op;
    logic       ack_sync;
    logic       crst_now;
    logic       crst_seen;
    logic       pending;
    logic       aborted;
    logic       copy;
    logic       synced;
    logic       op_done;
  } fabric_sample_t;

  // pin and crst before each clk edge of a point
  typedef struct {
    realtime at;
    logic    pin;
    logic    crst;
  } compute_sample_t;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        crst_pin_n = 1'b0;

  logic        commit_go = 1'b0;
  logic        commit_copy = 1'b0;
  logic [3:0]  commit_set = 4'd0;
  logic [7:0]  commit_enables = 8'd0;
  logic        op_valid = 1'b0;
  logic [2:0]  op_code = OP_NV_READ;
  logic [6:0]  op_entry = 7'd0;
  logic        op_half = 1'b0;
`ifdef DM_SINGLE_PORT
  logic [31:0] op_wdata = 32'd0;
`endif
  logic        abort_clear = 1'b0;
  logic        pending;
  logic        aborted;
  logic        copy;
  logic        synced;
  logic        crst_seen;
  logic        crst_now;
  logic        op_done;
  logic [31:0] op_rdata;

  logic        req;
  logic        flush;
  logic        flushed;
  command_t    hold;
  logic        ack;
  logic        crst;
  logic [31:0] result_data;
  logic        result_known;
  logic        result_copy;

  dm_fabric_link dut (
    .hclk           (hclk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .commit_go      (commit_go),
    .commit_copy    (commit_copy),
    .commit_set     (commit_set),
    .commit_enables (commit_enables),
    .op_valid       (op_valid),
    .op_code        (op_code),
    .op_entry       (op_entry),
    .op_half        (op_half),
`ifdef DM_SINGLE_PORT
    .op_wdata       (op_wdata),
`endif
    .abort_clear    (abort_clear),
    .pending        (pending),
    .aborted        (aborted),
    .copy           (copy),
    .synced         (synced),
    .crst_seen      (crst_seen),
    .crst_now       (crst_now),
    .op_done        (op_done),
    .op_rdata       (op_rdata),
`ifdef DM_FLUSH
    .flush          (flush),
    .flushed        (flushed),
`endif
    .req            (req),
    .hold_op        (hold.op),
    .hold_copy      (hold.copy),
    .hold_set       (hold.set),
    .hold_enables   (hold.enables),
    .hold_entry     (hold.entry),
    .hold_half      (hold.half),
`ifdef DM_SINGLE_PORT
    .hold_wdata     (hold.data),
`endif
    .ack            (ack),
    .crst           (crst),
    .result_data    (result_data),
    .result_known   (result_known),
    .result_copy    (result_copy)
  );

  // compute side: the release's own feeder behind the compute reset synchronizer, as in the top
  logic        core_rst_n;
`ifdef DM_SINGLE_PORT
  logic [1:0]  lib_ce;
  logic        lib_we;
  logic [7:0]  lib_addr;
  logic [31:0] lib_wdata;
  logic [31:0] lib_rdata_0;
  logic [31:0] lib_rdata_1;
`else
  logic [1:0]  lib_ren;
  logic [6:0]  lib_raddr;
  logic [63:0] lib_rdata_0;
  logic [63:0] lib_rdata_1;
`endif
  logic [56:0] prm_data;
  logic [7:0]  prm_load;
  logic        prm_commit;
  logic        nv_event = 1'b0;

  dm_sync u_rst_sync (
    .clk (clk),
    .d   (crst_pin_n),
    .q   (core_rst_n)
  );

  dm_feeder #(
    .CANDIDATES (8)
  ) u_feeder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (1'b0),
    .req          (req),
    .crst_seen    (crst_seen),
    .hold_op      (hold.op),
    .hold_copy    (hold.copy),
    .hold_set     (hold.set),
    .hold_enables (hold.enables),
    .hold_entry   (hold.entry),
    .hold_half    (hold.half),
`ifdef DM_SINGLE_PORT
    .hold_wdata   (hold.data),
`endif
`ifdef DM_FLUSH
    .flush        (flush),
    .flushed      (flushed),
`endif
    .ack          (ack),
    .crst         (crst),
    .result_data  (result_data),
    .result_known (result_known),
    .result_copy  (result_copy),
`ifdef DM_SINGLE_PORT
    .lib_ce       (lib_ce),
    .lib_we       (lib_we),
    .lib_addr     (lib_addr),
    .lib_wdata    (lib_wdata),
`else
    .lib_ren      (lib_ren),
    .lib_raddr    (lib_raddr),
`endif
    .lib_rdata_0  (lib_rdata_0),
    .lib_rdata_1  (lib_rdata_1),
    .prm_data     (prm_data),
    .prm_load     (prm_load),
    .prm_commit   (prm_commit),
    .nv_event     (nv_event)
  );

  function automatic logic [63:0] library_entry(input logic copy_bit, input logic [6:0] entry);
    return {entry, copy_bit, 8'h3c ^ {entry, copy_bit}, 16'h5a0f ^ {entry, copy_bit, entry, copy_bit},
            8'hc3 ^ {copy_bit, entry}, 16'h96e1 ^ {copy_bit, entry, copy_bit, entry}};
  endfunction

  function automatic logic [31:0] library_word(input logic copy_bit, input logic [6:0] entry, input logic half);
    logic [63:0] word = library_entry(copy_bit, entry);
    return half ? word[63:32] : word[31:0];
  endfunction

`ifdef DM_SINGLE_PORT
  // both copies, each in its single-port memory with the memory's model
  dm_libram u_lib_0 (
    .clk     (clk),
    .ce      (lib_ce[0]),
    .we      (lib_we),
    .addr    (lib_addr),
    .wdata   (lib_wdata),
    .rdata   (lib_rdata_0),
    .scan_en (1'b0)
  );

  dm_libram u_lib_1 (
    .clk     (clk),
    .ce      (lib_ce[1]),
    .we      (lib_we),
    .addr    (lib_addr),
    .wdata   (lib_wdata),
    .rdata   (lib_rdata_1),
    .scan_en (1'b0)
  );
`else
  // library read ports, one cycle from enable to data as the memory's model
  always @(posedge clk) begin
    if (lib_ren[0])
      lib_rdata_0 <= library_entry(1'b0, lib_raddr);
    if (lib_ren[1])
      lib_rdata_1 <= library_entry(1'b1, lib_raddr);
  end
`endif

  // run control
  real         period_ns;
  real         hclk_period_ns;
  real         clk_half;
  real         hclk_half;
  real         drive_ns;
  real         realign_ns;
  bit          realign_asked = 1'b0;
  int          phase_steps;
  bit          checking = 1'b0;
  int          failures = 0;
  int          failed_points = 0;
  bit          point_failed;
  int          points = 0;
  int          handshakes = 0;
  string       point_name = "start-up";

  int          failed_checks [string];

  function automatic void fail(input string check, input string message);
    failures++;
    point_failed = 1'b1;
    if (!failed_checks.exists(check))
      failed_checks[check] = 0;
    failed_checks[check]++;
    if (failures <= SHOWN_FAILURES || failed_checks[check] == 1)
      $error("check failed in link_reset_sweep: %s: %s", point_name, message);
  endfunction

  function automatic void show_failed_checks();
    foreach (failed_checks[check])
      $display("link_reset_sweep: check %s failed %0d times", check, failed_checks[check]);
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      ASK_COMMIT:   return "commit";
      ASK_LIB_READ: return "library read";
      ASK_NV_READ:  return "NOVALID read";
      ASK_NV_CLEAR: return "NOVALID clear";
`ifdef DM_SINGLE_PORT
      ASK_LIB_WRITE: return "library write";
`endif
      default:      return "read-back";
    endcase
  endfunction

  function automatic bit is_op(input int kind);
`ifdef DM_SINGLE_PORT
    return kind == ASK_LIB_READ || kind == ASK_LIB_WRITE || kind == ASK_NV_READ || kind == ASK_NV_CLEAR;
`else
    return kind == ASK_LIB_READ || kind == ASK_NV_READ || kind == ASK_NV_CLEAR;
`endif
  endfunction

  // clocks; hclk stretches one low phase when asked, to start again at a set delay after a clk rise
  initial begin
    forever begin
      #(clk_half);
      clk = 1'b1;
      #(clk_half);
      clk = 1'b0;
    end
  end

  initial begin
    #(0.31 * period_ns);
    forever begin
      if (realign_asked) begin
        @(posedge clk);
        #(realign_ns);
        realign_asked = 1'b0;
      end
      hclk = 1'b1;
      #(hclk_half);
      hclk = 1'b0;
      #(hclk_half);
    end
  end

  // compute reset pin and no-valid events, driven at the falling clk edge away from the sampling edge
  bit          pin_asked = 1'b0;
  bit          pin_held = 1'b0;
  int          pin_length;
  int          pin_samples;
  real         release_at;
  int          nv_left = 0;

  always @(negedge clk) begin
    nv_event = nv_left > 0;
    if (nv_left > 0)
      nv_left--;
    if (pin_asked) begin
      crst_pin_n = 1'b0;
      pin_asked = 1'b0;
      pin_held = 1'b1;
      pin_samples = 0;
    end
  end

  always @(posedge clk) begin
    if (pin_held && !crst_pin_n) begin
      pin_samples++;
      if (pin_samples == pin_length) begin
        fork
          begin
            #(release_at * period_ns);
            crst_pin_n = 1'b1;
            pin_held = 1'b0;
          end
        join_none
      end
    end
  end

  // what the compute side should hold and return, kept from its resets, starts and commits
  bit          logging = 1'b0;
  compute_sample_t compute_log [$];
  logic        compute_known = 1'b0;
  logic        compute_copy = 1'b0;
  logic [31:0] expected_count = 32'd0;
  bit          stale_commit = 1'b0;
  run_t        ran [$];

  always @(posedge clk) begin
    if (logging)
      compute_log.push_back('{$realtime, crst_pin_n, crst});
    if (!core_rst_n) begin
      compute_known = 1'b0;
      compute_copy = 1'b0;
      expected_count = 32'd0;
      stale_commit = 1'b1;
    end else begin
      if (u_feeder.start) begin
        run_t run;
        run.command = hold;
        run.data = 32'd0;
        run.known = compute_known;
        run.copy = compute_copy;
        case (hold.op)
          OP_LIB_READ: run.data = library_word(hold.copy, hold.entry, hold.half);
          OP_NV_READ:  run.data = expected_count;
          OP_NV_CLEAR: expected_count = 32'd0;
          OP_COMMIT:   if (checking && stale_commit)
                         fail("stale commit", "a commit asked before the compute reset ran after it");
          default: ;
        endcase
        ran.push_back(run);
      end
      if (u_feeder.finish && u_feeder.cmd_op == OP_COMMIT) begin
        compute_known = 1'b1;
        compute_copy = u_feeder.cmd_copy;
      end
    end
  end

  // the fabric's view of ack, through the same two flops as the link's own
  logic ack_sync;

  dm_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // channel rules on the values before each hclk edge
  logic        last_req;
  logic        last_ack_sync;
  command_t    last_hold;
  realtime     hclk_at;
  bit          hclk_running;

  always @(posedge hclk) begin
    hclk_at = $realtime;
    hclk_running = rst_n;
    if (checking) begin
      if (req && !last_req)
        handshakes++;
      if (req && !last_req && last_ack_sync)
        fail("one operation at a time", "req rose while ack_sync was 1 from the previous handshake");
      if (hold !== last_hold && last_req)
        fail("hold while req", $sformatf("hold_* changed from %h to %h while req was 1", last_hold, hold));
    end
    last_req = req;
    last_ack_sync = ack_sync;
    last_hold = hold;
  end

  // hold stays from the clk edge at which the feeder's req_sync rose until the feeder copies it
  logic        clk_last_req_sync;
  command_t    clk_last_hold;
  command_t    window_hold;
  bit          window;

  always @(posedge clk) begin
    if (u_feeder.req_sync === 1'b1 && clk_last_req_sync === 1'b0) begin
      window = 1'b1;
      window_hold = clk_last_hold;
    end
    if (u_feeder.req_sync !== 1'b1)
      window = 1'b0;
    if (checking && window && hold !== window_hold) begin
      fail("hold until copied", $sformatf("hold_* changed from %h to %h after req_sync rose, before the compute side copied it",
                     window_hold, hold));
      window_hold = hold;
    end
    if (u_feeder.start)
      window = 1'b0;
    clk_last_req_sync = u_feeder.req_sync;
    clk_last_hold = hold;
  end

`ifdef DM_SINGLE_PORT
  // What each word of both copies holds, word {copy, entry, half}. A held write that ends in ERROR may or may not
  // have written its word, so that word is settled from the memory at the end of the point.
  logic [31:0] contents [512];
  bit          unsure = 1'b0;
  int          unsure_word;
  logic [31:0] unsure_old;
  logic [31:0] unsure_new;
  bit          unsure_read = 1'b0;
  logic [31:0] unsure_seen;
  string       written [int];
  int          same_word = -1;
  logic [31:0] write_value;
  int          held_old = 0;
  int          held_new = 0;

  function automatic int word_of(input logic copy_bit, input logic [6:0] entry, input logic half);
    return int'({copy_bit, entry, half});
  endfunction

  function automatic logic [31:0] stored(input int word);
    return word >= 256 ? u_lib_1.u_ram.mem[word - 256] : u_lib_0.u_ram.mem[word];
  endfunction

  function automatic void store(input int word, input logic [31:0] value);
    if (word >= 256)
      u_lib_1.u_ram.mem[word - 256] = value;
    else
      u_lib_0.u_ram.mem[word] = value;
  endfunction

  task automatic load_library();
    foreach (contents[word]) begin
      contents[word] = library_word(word >= 256, 7'(word / 2), word[0]);
      store(word, contents[word]);
    end
  endtask

  // the new word differs from the old one in every bit, so that a torn write shows; a write after one that ended
  // in ERROR differs from both of its values
  function automatic logic [31:0] write_data(input int word);
    if (unsure && word == unsure_word)
      return unsure_old ^ 32'h0f0f_0f0f;
    return ~contents[word];
  endfunction

  function automatic void write_done(input command_t want, input run_t run);
    int word = word_of(!copy, want.entry, want.half);
    if (run.command.entry != want.entry || run.command.half != want.half || run.command.copy != !copy
        || run.command.data !== want.data)
      fail("completion matches a run", $sformatf("write of %h to entry %0d half %0d of copy %0d ran as %h to entry %0d half %0d copy %0d",
                     want.data, want.entry, want.half, !copy, run.command.data, run.command.entry, run.command.half,
                     run.command.copy));
    contents[word] = want.data;
    written[word] = "in OKAY";
    if (unsure && word == unsure_word)
      unsure = 1'b0;
  endfunction

  function automatic void write_refused(input command_t want, input bit held);
    int word = word_of(!copy, want.entry, want.half);
    if (!held) begin
      written[word] = "in ERROR with crst_now 1 in its data phase";
      return;
    end
    written[word] = "in ERROR while held";
    unsure = 1'b1;
    unsure_word = word;
    unsure_old = contents[word];
    unsure_new = want.data;
    unsure_read = 1'b0;
  endfunction

  function automatic void read_check(input command_t want, input logic [31:0] data);
    int word = word_of(!copy, want.entry, want.half);
    if (unsure && word == unsure_word) begin
      if (data !== unsure_old && data !== unsure_new)
        fail("returned data", $sformatf("library read of a word whose write ended in ERROR returned %h, expected the old %h or the new %h",
                       data, unsure_old, unsure_new));
      unsure_read = 1'b1;
      unsure_seen = data;
    end else if (data !== contents[word]) begin
      fail("returned data", $sformatf("library read returned %h, expected %h", data, contents[word]));
    end
  endfunction

  // both copies word by word once the point has settled; a word found wrong is put back, so that the next point
  // starts from known contents
  function automatic void check_library();
    foreach (contents[word]) begin
      logic [31:0] value = stored(word);
      string name = $sformatf("word %0d of copy %0d", word % 256, word / 256);
      if (unsure && word == unsure_word) begin
        if (value === unsure_old || value === unsure_new) begin
          if (unsure_read && value !== unsure_seen)
            fail("written word", $sformatf("%s holds %h, a read after the reset returned %h", name, value, unsure_seen));
          held_old += value === unsure_old;
          held_new += value === unsure_new;
          contents[word] = value;
        end else begin
          fail("written word", $sformatf("%s holds %h after its write ended in ERROR while held; it holds the old %h or the new %h",
                         name, value, unsure_old, unsure_new));
        end
      end else if (value !== contents[word]) begin
        if (written.exists(word))
          fail("written word", $sformatf("%s holds %h after its last write ended %s; it holds %h", name, value, written[word],
                         contents[word]));
        else
          fail("other words", $sformatf("%s holds %h, expected %h; no write of the point went to it", name, value,
                         contents[word]));
      end
      if (stored(word) !== contents[word])
        store(word, contents[word]);
    end
    unsure = 1'b0;
    written.delete();
  endfunction
`endif

  // completions against what the compute side ran
  function automatic bit take_run(input logic [2:0] op, output run_t run);
    if (ran.size() == 0) begin
      fail("completion matches a run", $sformatf("op %0d completed without running in the compute domain", op));
      return 1'b0;
    end
    run = ran.pop_front();
    if (run.command.op != op) begin
      fail("completion matches a run", $sformatf("op %0d completed, the compute domain ran op %0d", op, run.command.op));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void drop_run(input logic [2:0] op);
    if (ran.size() != 0 && ran[0].command.op == op)
      void'(ran.pop_front());
  endfunction

  function automatic void complete_op(input command_t want, input logic [31:0] data);
    run_t run;
    if (!take_run(want.op, run))
      return;
    if (want.op == OP_LIB_READ) begin
      if (run.command.entry != want.entry || run.command.half != want.half || run.command.copy != !copy)
        fail("completion matches a run", $sformatf("read of entry %0d half %0d of copy %0d ran as entry %0d half %0d copy %0d", want.entry,
                       want.half, !copy, run.command.entry, run.command.half, run.command.copy));
`ifdef DM_SINGLE_PORT
      read_check(want, data);
    end else if (want.op == OP_LIB_WRITE) begin
      write_done(want, run);
`else
      if (data !== library_word(!copy, want.entry, want.half))
        fail("returned data", $sformatf("library read returned %h, expected %h", data, library_word(!copy, want.entry, want.half)));
`endif
    end else if (want.op == OP_NV_READ && data !== run.data) begin
      fail("returned data", $sformatf("NOVALID read returned %h, expected %h", data, run.data));
    end
  endfunction

  function automatic void complete_commit(input command_t want);
    run_t run;
    if (copy !== want.copy)
      fail("commit result", $sformatf("commit of copy %0d left COPY %b", want.copy, copy));
    if (!take_run(OP_COMMIT, run))
      return;
    if (run.command.copy != want.copy || run.command.set != want.set || run.command.enables != want.enables)
      fail("completion matches a run", $sformatf("commit of copy %0d set %0d enables %h ran as copy %0d set %0d enables %h", want.copy, want.set,
                     want.enables, run.command.copy, run.command.set, run.command.enables));
  endfunction

  function automatic void complete_readback();
    run_t run;
    if (!take_run(OP_READBACK, run))
      return;
    if (copy !== (run.known && run.copy))
      fail("read-back result", $sformatf("read-back gave COPY %b, the compute domain held known %b copy %b", copy, run.known,
                     run.copy));
  endfunction

  // fabric side, driven a little after each hclk edge as the bus slave's decode would
  int          edge_number;
  int          fabric_reset_left = 0;
  fabric_sample_t fabric_log [$];
  logic        last_pending;
  logic        last_aborted;
  logic        last_synced;
  logic        last_crst_now;

  task automatic hclk_step();
    @(posedge hclk);
    #(drive_ns);
    edge_number++;
  endtask

  // a request after edge n; a CTRL write, library read or NOVALID access meets ERROR at once while crst_now is 1
  function automatic void ask(inout access_t access, input int n, input int tag);
    command_t want;

    want.copy = copy ^ tag[0];
    want.set = 4'(tag * 5);
    want.enables = 8'(tag * 37 + 1);
    want.entry = 7'(tag * 11);
    want.half = tag[1];
    want.op = access.kind == ASK_COMMIT ? OP_COMMIT : access.kind == ASK_LIB_READ ? OP_LIB_READ
            : access.kind == ASK_NV_READ ? OP_NV_READ : access.kind == ASK_NV_CLEAR ? OP_NV_CLEAR : OP_READBACK;
`ifdef DM_SINGLE_PORT
    if (access.kind == ASK_LIB_WRITE)
      want.op = OP_LIB_WRITE;
    if (same_word >= 0)
      {want.entry, want.half} = 8'(same_word);
    want.data = write_data(word_of(!copy, want.entry, want.half));
    if (access.kind == ASK_LIB_WRITE)
      write_value = want.data;
`endif
    access.want = want;
    access.asked = n;
    access.state = OPEN;
    access.outcome = NONE;

    if (access.kind != ASK_READBACK && crst_now) begin
      access.outcome = ERROR;
      access.decided = n;
      access.free_from = n + 2;
      access.state = CLOSING;
`ifdef DM_SINGLE_PORT
      if (access.kind == ASK_LIB_WRITE)
        write_refused(want, 1'b0);
`endif
    end else if (access.kind == ASK_COMMIT) begin
      commit_go = 1'b1;
      commit_copy = want.copy;
      commit_set = want.set;
      commit_enables = want.enables;
      stale_commit = 1'b0;
    end else if (access.kind == ASK_READBACK) begin
      rst_n = 1'b0;
      fabric_reset_left = FABRIC_RESET_EDGES;
    end else begin
      op_code = want.op;
      op_entry = want.entry;
      op_half = want.half;
    end
  endfunction

  // outcome of an open request from the values after edge n; claimed_* mark the events it explains
  function automatic void follow(inout access_t access, input int n, inout bit claimed_done,
                                 inout bit claimed_pending, inout bit claimed_synced);
    if (access.state == CLOSING && n >= access.free_from)
      access.state = DONE;
    if (access.state != OPEN)
      return;

    if (is_op(access.kind)) begin
      if (op_done) begin
        claimed_done = 1'b1;
        access.outcome = OKAY;
        access.decided = n;
        access.free_from = n + 1;
        access.state = CLOSING;
        complete_op(access.want, op_rdata);
      end else if (crst_now) begin
        access.outcome = ERROR;
        access.decided = n;
        access.free_from = n + 2;
        access.state = CLOSING;
        drop_run(access.want.op);
`ifdef DM_SINGLE_PORT
        if (access.kind == ASK_LIB_WRITE)
          write_refused(access.want, 1'b1);
`endif
      end
    end else if (access.kind == ASK_COMMIT) begin
      if (n == access.asked + 1 && !pending)
        fail("commit start", "PENDING did not rise after the CTRL write");
      if (last_pending && !pending) begin
        claimed_pending = 1'b1;
        access.decided = n;
        access.state = DONE;
        if (aborted && !last_aborted) begin
          access.outcome = ABORTED;
          drop_run(OP_COMMIT);
        end else begin
          access.outcome = COMPLETED;
          complete_commit(access.want);
        end
      end
    end else begin
      if (!last_synced && synced) begin
        claimed_synced = 1'b1;
        access.decided = n;
        access.state = DONE;
        if (last_crst_now) begin
          access.outcome = SYNCED_BY_RESET;
          drop_run(OP_READBACK);
        end else begin
          access.outcome = COMPLETED;
          complete_readback();
        end
      end
    end
  endfunction

  function automatic bit channel_quiet();
    return rst_n && fabric_reset_left == 0 && !pin_held && !pin_asked && !pending && synced && !crst_now
           && !crst_seen && !req && !ack_sync && !ack && !crst && !u_feeder.req_sync && u_feeder.state == 0
           && u_feeder.armed;
  endfunction

  // counts of one point, from its logs: h and g edges are the hclk edges after the clk edges at which crst
  // rose and fell, and an edge at the same instant as the launching edge does not count
  int          h2_of_point;
  localparam int ENDED_BEFORE = 0;
  localparam int OKAY_AT_H3 = 1;
  localparam int ERROR_AT_H2 = 2;
  localparam int ABORTED_AT_H3 = 3;
  localparam int SYNCED_WITH_CRST = 4;
  localparam int ERROR_WHILE_CRST = 5;
  localparam int ASKED_AFTER = 6;
  localparam int UNEXPECTED = 7;
  int          cases [KINDS][8];

  function automatic void tally(input int kind, input int category);
    cases[kind][category]++;
  endfunction
  int          fall_bins [16];

  function automatic int hclk_after(input realtime at);
    foreach (fabric_log[n])
      if (fabric_log[n].at > at)
        return n;
    return -1;
  endfunction

  function automatic logic status_before(input realtime at);
    logic value = 1'b0;
    foreach (fabric_log[n])
      if (fabric_log[n].at < at)
        value = fabric_log[n].crst_seen;
    return value;
  endfunction

  function automatic void check_point(input access_t first, input access_t next, input int length);
    int  a = -1;
    int  low = 0;
    int  rise = -1;
    int  fall = -1;
    int  expected_fall = -1;
    int  h1;
    int  h2;
    int  h3;
    int  g1;
    int  g3;
    bit  seen_wrong = 1'b0;
    bit  now_wrong = 1'b0;
    bit  synced_wrong = 1'b0;
    int  last = fabric_log.size() - 1;

    h2_of_point = -1;
    foreach (compute_log[m]) begin
      if (a < 0 && compute_log[m].pin === 1'b0)
        a = m;
      if (a >= 0 && m >= a && m < a + length + 1 && compute_log[m].pin === 1'b0)
        low++;
    end
    if (a < 0) begin
      fail("bench", "the compute reset pin was never sampled low");
      return;
    end
    if (low != length)
      fail("bench", $sformatf("the compute reset pin was sampled low at %0d clk edges, %0d were driven", low, length));

    // crst after clk edge m is the value before edge m + 1
    for (int m = a; m + 1 < compute_log.size(); m++) begin
      if (rise < 0 && compute_log[m + 1].crst === 1'b1)
        rise = m;
      if (rise >= 0 && fall < 0 && m > rise && compute_log[m + 1].crst === 1'b0)
        fall = m;
    end
    if (rise != a + 2) begin
      fail("crst rise", $sformatf("crst rose at clk edge a%s, the compute domain raises it at a+2",
                     rise < 0 ? " never" : $sformatf("+%0d", rise - a)));
      return;
    end
    for (int m = a + length + 2; m < compute_log.size() && expected_fall < 0; m++)
      if (status_before(compute_log[m - 2].at) === 1'b1)
        expected_fall = m;
    if (fall < 0 || fall != expected_fall) begin
      fail("crst fall", $sformatf("crst fell at clk edge %s, expected a+%0d (the later of a+k+2 and the 3rd clk edge after CRST=1)",
                     fall < 0 ? "never" : $sformatf("a+%0d", fall - a), expected_fall - a));
      return;
    end

    h1 = hclk_after(compute_log[a + 2].at);
    g1 = hclk_after(compute_log[fall].at);
    if (h1 < 0 || g1 < 0) begin
      fail("bench", "the point ended before the fabric saw the compute reset come and go");
      return;
    end
    h2 = h1 + 1;
    h3 = h1 + 2;
    g3 = g1 + 2;
    h2_of_point = h2;
    fall_bins[int'($floor(16.0 * (compute_log[fall].at - fabric_log[g1 > 0 ? g1 - 1 : 0].at) / hclk_period_ns)) % 16]++;

    for (int n = 0; n <= last; n++) begin
      fabric_sample_t now = fabric_log[n];
      fabric_sample_t earlier = fabric_log[n > 0 ? n - 1 : 0];
      string edge_name = n < g1 ? $sformatf("h%0d", n - h1 + 1) : $sformatf("g%0d", n - g1 + 1);

      if (now.crst_seen !== (now.running && n >= h3 && n < g3) && !seen_wrong) begin
        seen_wrong = 1'b1;
        fail("CRST window", $sformatf("CRST (crst_seen) was %b after %s; it is 1 from h3 or the first running edge after it, to g3",
                       now.crst_seen, edge_name));
      end
      if (now.running && now.crst_now !== (n >= h2 && n < g3) && !now_wrong) begin
        now_wrong = 1'b1;
        fail("crst_now window", $sformatf("crst_now was %b after %s; the fabric acts on the reset from h2 to g3", now.crst_now,
                       edge_name));
      end
      if (now.crst_seen === 1'b1 && now.synced !== 1'b1 && !synced_wrong) begin
        synced_wrong = 1'b1;
        fail("SYNCED while CRST", $sformatf("SYNCED was 0 while CRST was 1, after %s", edge_name));
      end
      if (n > h2 && n <= g3 && now.op_done === 1'b1)
        fail("no completion while CRST acts", $sformatf("op_done after %s, while the fabric acted on the compute reset", edge_name));
      if (n > h2 && n <= g3 && earlier.pending && !now.pending && !(now.aborted && !earlier.aborted))
        fail("no completion while CRST acts", $sformatf("a commit completed at %s, while the fabric acted on the compute reset", edge_name));
      if (n > 0 && now.req && !earlier.req && now.hold_op == OP_COMMIT && earlier.crst_now)
        fail("no commit start while CRST acts", $sformatf("a commit started at %s with crst_now 1", edge_name));
      if (n > 0 && now.running && earlier.running && now.aborted && !earlier.aborted
          && !(n == h3 && earlier.pending && !now.pending))
        fail("ABORTED only at an abort", $sformatf("ABORTED rose at %s, not with a pending commit at h3", edge_name));
    end

    if (h3 <= last && fabric_log[h2].pending && fabric_log[h3].running
        && !(fabric_log[h3].pending === 1'b0 && fabric_log[h3].aborted === 1'b1
             && fabric_log[h3].copy === fabric_log[h2].copy))
      fail("abort at h3", $sformatf("commit pending at h2 left PENDING %b ABORTED %b COPY %b->%b at h3; it is aborted there",
                     fabric_log[h3].pending, fabric_log[h3].aborted, fabric_log[h2].copy, fabric_log[h3].copy));

    // the request swept against the reset
    if (first.kind == ASK_READBACK) begin
      if (first.outcome == SYNCED_BY_RESET) begin
        tally(first.kind, SYNCED_WITH_CRST);
        if (!(fabric_log[first.decided].crst_seen === 1'b1 && fabric_log[first.decided - 1].crst_seen === 1'b0
              && fabric_log[first.decided].copy === 1'b0))
          fail("SYNCED with CRST", $sformatf("SYNCED rose after edge %0d with CRST %b->%b and COPY %b; it rises with CRST and COPY stays 0",
                         first.decided, fabric_log[first.decided - 1].crst_seen, fabric_log[first.decided].crst_seen,
                         fabric_log[first.decided].copy));
      end else if (first.decided <= h2) begin
        tally(first.kind, ENDED_BEFORE);
      end else if (first.decided > g3) begin
        tally(first.kind, ASKED_AFTER);
      end else begin
        tally(first.kind, UNEXPECTED);
        fail("no completion while CRST acts", $sformatf("the read-back completed at h%0d, while the fabric acted on the compute reset",
                       first.decided - h1 + 1));
      end
    end else if (first.asked < h2) begin
      if (first.kind == ASK_COMMIT) begin
        if (first.outcome == COMPLETED && first.decided <= h2) begin
          tally(first.kind, ENDED_BEFORE);
        end else if (first.outcome == ABORTED && first.decided == h3) begin
          tally(first.kind, ABORTED_AT_H3);
        end else begin
          tally(first.kind, UNEXPECTED);
          fail("commit against the reset", $sformatf("the commit asked before h2 ended %s at h%0d; it completes by h2 or is aborted at h3",
                         first.outcome == ABORTED ? "aborted" : "complete", first.decided - h1 + 1));
        end
      end else if (first.free_from <= h2) begin
        tally(first.kind, ENDED_BEFORE);
      end else if (first.outcome == OKAY && first.free_from == h3) begin
        tally(first.kind, OKAY_AT_H3);
      end else if (first.outcome == ERROR && first.decided == h2) begin
        tally(first.kind, ERROR_AT_H2);
      end else begin
        tally(first.kind, UNEXPECTED);
        fail("access in flight at h2", $sformatf("the %s in flight at h2 ended %s at h%0d; it gets ERROR from the cycle after h2, or OKAY at h3",
                       kind_name(first.kind), first.outcome == OKAY ? "OKAY" : "in ERROR",
                       (first.outcome == OKAY ? first.free_from : first.decided) - h1 + 1));
      end
    end else if (first.asked < g3) begin
      if (first.outcome == ERROR) begin
        tally(first.kind, ERROR_WHILE_CRST);
      end else begin
        tally(first.kind, UNEXPECTED);
        fail("ERROR while CRST acts", $sformatf("the %s asked after h%0d, while CRST acted, did not get ERROR", kind_name(first.kind),
                       first.asked - h1 + 1));
      end
    end else if (first.outcome == OKAY || first.outcome == COMPLETED) begin
      tally(first.kind, ASKED_AFTER);
    end else begin
      tally(first.kind, UNEXPECTED);
      fail("access after g3", $sformatf("the %s asked after g%0d did not complete", kind_name(first.kind), first.asked - g1 + 1));
    end

    if (next.outcome != OKAY && next.outcome != COMPLETED)
      fail("access after g3", $sformatf("the %s after the reset, asked after g%0d, did not complete", kind_name(next.kind),
                     next.asked - g1 + 1));
    if (next.asked < g3)
      fail("bench", $sformatf("the %s after the reset was asked at g%0d, before the reset ended", kind_name(next.kind),
                     next.asked - g1 + 1));
  endfunction

  // copy and ABORTED change only through a commit, a read-back or a reset, in every point
  function automatic void check_registers();
    for (int n = 1; n < fabric_log.size(); n++) begin
      fabric_sample_t now = fabric_log[n];
      fabric_sample_t earlier = fabric_log[n - 1];
      if (now.running && earlier.running && now.copy !== earlier.copy
          && !(earlier.pending && !now.pending && !(now.aborted && !earlier.aborted))
          && !(!earlier.synced && now.synced))
        fail("COPY only by a completion", $sformatf("COPY changed from %b to %b after edge %0d with no commit or read-back completing",
                       earlier.copy, now.copy, n));
      if (h2_of_point < 0 && now.running && earlier.running && now.aborted && !earlier.aborted)
        fail("ABORTED only at an abort", $sformatf("ABORTED rose after edge %0d with no compute reset", n));
    end
  endfunction

  // a commit to copy 1 while the channel is quiet, so that a read-back after a compute reset differs from one
  // before it
  task automatic commit_copy_one(input int tag);
    command_t want;

    want = '0;
    want.op = OP_COMMIT;
    want.copy = 1'b1;
    want.set = 4'(tag * 3);
    want.enables = 8'(tag * 29 + 3);
    commit_go = 1'b1;
    commit_copy = want.copy;
    commit_set = want.set;
    commit_enables = want.enables;
    stale_commit = 1'b0;
    hclk_step();
    commit_go = 1'b0;
    for (int wait_edge = 0; pending || !channel_quiet(); wait_edge++) begin
      if (wait_edge == POINT_EDGES)
        $fatal(1, "check failed in link_reset_sweep: %s: the commit ahead of the point does not end", point_name);
      hclk_step();
    end
    complete_commit(want);
  endtask

  // One point: the first request after edge FIRST_EDGE of a new phase, the compute reset pin asserted after
  // edge pin_edge (none when negative) and held for length clk edges, and after the reset one more request.
  task automatic run_point(input int first_kind, input int phase, input int pin_edge, input int length,
                           input int next_kind, input int tag, output int req_rose, output int sync_fell,
                           output int h2);
    access_t first;
    access_t next;
    int      settle = 0;
    bit      reset_seen = 1'b0;
    bit      reset_over = 1'b0;
    bit      claimed_done;
    bit      claimed_pending;
    bit      claimed_synced;
    bit      clear_with_abort = tag[1];
    fabric_sample_t sample;

    point_failed = 1'b0;
`ifdef DM_SINGLE_PORT
    same_word = -1;
`endif
    first = '{kind: first_kind, state: IDLE, outcome: NONE, asked: -1, decided: -1, free_from: -1, want: '0};
    next = '{kind: next_kind, state: IDLE, outcome: NONE, asked: -1, decided: -1, free_from: -1, want: '0};

    if (!(compute_known && compute_copy))
      commit_copy_one(tag);

    // no-valid events while the channel is quiet, so that a count read has one right value
    expected_count = expected_count + 32'(1 + tag % 4);
    nv_left = 1 + tag % 4;
    wait (nv_left == 0);
    @(posedge clk);

    realign_ns = (phase + 0.5) * period_ns / phase_steps;
    realign_asked = 1'b1;
    wait (!realign_asked);

    pin_length = length;
    release_at = RELEASE_AT[tag % 3];
    fabric_log.delete();
    compute_log.delete();
    logging = 1'b1;
    edge_number = -1;
    req_rose = -1;
    sync_fell = -1;
    last_pending = pending;
    last_aborted = aborted;
    last_synced = synced;
    last_crst_now = crst_now;

    while (settle < 2) begin
      hclk_step();
      if (edge_number >= POINT_EDGES) begin
        fail("hang", $sformatf("no end after %0d hclk edges: req %b ack %b ack_sync %b crst %b crst_now %b pending %b synced %b",
                       POINT_EDGES, req, ack, ack_sync, crst, crst_now, pending, synced));
        show_failed_checks();
        $fatal(1, "check failed in link_reset_sweep: %s: the link hangs", point_name);
      end

      sample.at = hclk_at;
      sample.running = hclk_running;
      sample.req = req;
      sample.hold_op = hold.op;
      sample.ack_sync = ack_sync;
      sample.crst_now = crst_now;
      sample.crst_seen = crst_seen;
      sample.pending = pending;
      sample.aborted = aborted;
      sample.copy = copy;
      sample.synced = synced;
      sample.op_done = op_done;
      fabric_log.push_back(sample);
      if (req_rose < 0 && req && edge_number > 0 && !fabric_log[edge_number - 1].req)
        req_rose = edge_number;
      if (req_rose >= 0 && sync_fell < 0 && !ack_sync && fabric_log[edge_number - 1].ack_sync)
        sync_fell = edge_number;

      // requests in flight
      commit_go = 1'b0;
      abort_clear = 1'b0;
      if (fabric_reset_left > 0) begin
        fabric_reset_left--;
        if (fabric_reset_left == 0)
          rst_n = 1'b1;
      end
      claimed_done = 1'b0;
      claimed_pending = 1'b0;
      claimed_synced = 1'b0;
      follow(first, edge_number, claimed_done, claimed_pending, claimed_synced);
      follow(next, edge_number, claimed_done, claimed_pending, claimed_synced);
      if (op_done && !claimed_done)
        fail("no unasked completion", $sformatf("op_done after edge %0d, no access was waiting for it", edge_number));
      if (last_pending && !pending && !claimed_pending && hclk_running)
        fail("no unasked completion", $sformatf("PENDING fell after edge %0d with no commit asked", edge_number));
      if (!last_synced && synced && !claimed_synced)
        fail("no unasked completion", $sformatf("SYNCED rose after edge %0d with no read-back open", edge_number));
      if (crst_now && hclk_running) begin
        reset_seen = 1'b1;
        stale_commit = 1'b1;
      end
      if (reset_seen && !crst_now && !crst_seen)
        reset_over = 1'b1;

      // new requests
      if (edge_number == FIRST_EDGE)
        ask(first, edge_number, tag);
`ifdef DM_SINGLE_PORT
      if (first.kind == ASK_LIB_WRITE && first.state != IDLE)
        same_word = int'({first.want.entry, first.want.half});
`endif
      if (edge_number == pin_edge)
        pin_asked = 1'b1;
      if (pin_edge >= 0 && next.state == IDLE && reset_over && first.state == DONE && rst_n
          && fabric_reset_left == 0 && !pending)
        ask(next, edge_number, tag + 1);
      if (first.kind == ASK_COMMIT && clear_with_abort && crst_now && !last_crst_now && pending)
        abort_clear = 1'b1;

      // library reads wait while a commit is pending or before the read-back
      op_valid = ((first.state == OPEN || first.state == CLOSING && first.outcome == OKAY) && is_op(first.kind))
              || ((next.state == OPEN || next.state == CLOSING && next.outcome == OKAY) && is_op(next.kind));
`ifdef DM_SINGLE_PORT
      op_valid = op_valid && !crst_now && !((op_code == OP_LIB_READ || op_code == OP_LIB_WRITE) && (pending || !synced));

      // hwdata is the write's own through its data phase and changes at every edge outside it
      op_wdata = 32'(edge_number) * 32'h9e37_79b9;
      if (first.kind == ASK_LIB_WRITE && (first.state == OPEN || first.state == CLOSING)
          || next.kind == ASK_LIB_WRITE && (next.state == OPEN || next.state == CLOSING))
        op_wdata = write_value;
`else
      op_valid = op_valid && !crst_now && !(op_code == OP_LIB_READ && (pending || !synced));
`endif

      last_pending = pending;
      last_aborted = aborted;
      last_synced = synced;
      last_crst_now = crst_now;

      if (first.state == DONE && (pin_edge < 0 || next.state == DONE && reset_over) && channel_quiet())
        settle++;
      else
        settle = 0;
    end
    logging = 1'b0;

    h2 = -1;
    h2_of_point = -1;
    if (pin_edge >= 0) begin
      check_point(first, next, length);
      h2 = h2_of_point;
    end
    check_registers();
`ifdef DM_SINGLE_PORT
    check_library();
`endif
    if (ran.size() != 0)
      fail("ran and never completed", $sformatf("%0d operations ran in the compute domain and never completed, the first op %0d", ran.size(),
                     ran[0].command.op));
    ran.delete();

    // ABORTED cleared for the next point
    if (aborted) begin
      abort_clear = 1'b1;
      hclk_step();
      abort_clear = 1'b0;
      if (aborted)
        fail("ABORTED clear", "ABORTED did not clear");
    end
    if (point_failed)
      failed_points++;
  endtask

  function automatic string relative(input int value);
    return value >= 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  initial begin
    int  plan_req;
    int  plan_sync;
    int  req_rose;
    int  sync_fell;
    int  h2;
    int  tag;
    int  before_least [LENGTHS];
    int  after_most [LENGTHS];
    int  scenario_points [LENGTHS];
    int  scenario_failed [LENGTHS];
    int  covered;
    real watchdog_ns;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("hclk_period_ns=%f", hclk_period_ns))
      hclk_period_ns = 2.0;
    if (!$value$plusargs("phase_steps=%d", phase_steps))
      phase_steps = 16;
    clk_half = period_ns / 2.0;
    hclk_half = hclk_period_ns / 2.0;
    drive_ns = 0.2 * hclk_period_ns;
    $timeformat(-9, 3, " ns", 12);
    $display("run link_reset_sweep, clk period %0.3f ns, hclk period %0.3f ns, %0d phases", period_ns,
             hclk_period_ns, phase_steps);
`ifdef DM_SINGLE_PORT
    $display("link_reset_sweep: single-port library, library writes through the link");
    load_library();
`endif

    watchdog_ns = 1.0 * KINDS * LENGTHS * phase_steps * 64 * POINT_EDGES * hclk_period_ns;
    fork
      begin
        #(watchdog_ns);
        $fatal(1, "check failed in link_reset_sweep: watchdog after %0.1f ns", watchdog_ns);
      end
    join_none

    // both resets; the compute domain holds crst until the fabric has seen it
    edge_number = 0;
    repeat (START_EDGES) @(posedge hclk);
    #(drive_ns);
    rst_n = 1'b1;
    @(negedge clk);
    crst_pin_n = 1'b1;
    for (int wait_edge = 0; !channel_quiet(); wait_edge++) begin
      if (wait_edge == POINT_EDGES)
        $fatal(1, "check failed in link_reset_sweep: start-up: the resets do not settle");
      @(posedge hclk);
    end
    repeat (2) @(posedge hclk);
    checking = 1'b1;

    tag = 1;
    for (int first = 0; first < KINDS; first++) begin
      foreach (scenario_points[length]) begin
        scenario_points[length] = 0;
        scenario_failed[length] = 0;
        before_least[length] = POINT_EDGES;
        after_most[length] = -POINT_EDGES;
      end
      for (int phase = 0; phase < phase_steps; phase++) begin
        point_name = $sformatf("%s, phase %0d of %0d, plan", kind_name(first), phase, phase_steps);
        run_point(first, phase, -1, 0, 0, tag, plan_req, plan_sync, h2);
        if (plan_req < 0 || plan_sync < plan_req) begin
          fail("bench", $sformatf("handshake not seen in the plan: req rose %0d, ack_sync fell %0d", plan_req, plan_sync));
          continue;
        end
        for (int length = 0; length < LENGTHS; length++) begin
          for (int pin_edge = 1; pin_edge <= plan_sync + AFTER_EDGES; pin_edge++) begin
`ifdef DM_SINGLE_PORT
            automatic int next_kind = NEXT_KIND[(pin_edge + phase + length) % NEXT_KINDS];
`else
            automatic int next_kind = (pin_edge + phase + length) % 4;
`endif
            automatic int was_failed = failed_points;
            tag++;
            point_name = $sformatf("%s, phase %0d of %0d, reset of %0d clk, pin low after edge %0d (req rises %s, ack_sync falls %s), then %s",
                                   kind_name(first), phase, phase_steps, RESET_LENGTH[length], pin_edge,
                                   relative(plan_req - pin_edge), relative(plan_sync - pin_edge), kind_name(next_kind));
            run_point(first, phase, pin_edge, RESET_LENGTH[length], next_kind, tag, req_rose, sync_fell, h2);
            if (h2 >= 0) begin
              before_least[length] = h2 - plan_req < before_least[length] ? h2 - plan_req : before_least[length];
              after_most[length] = h2 - plan_sync > after_most[length] ? h2 - plan_sync : after_most[length];
            end
            points++;
            scenario_points[length]++;
            scenario_failed[length] += failed_points - was_failed;
          end
        end
      end
      for (int length = 0; length < LENGTHS; length++) begin
        $display("link_reset_sweep: %s, reset of %0d clk, %0d points, %0d failed, h2 from %s edges of req rising to %s of ack_sync falling",
                 kind_name(first), RESET_LENGTH[length], scenario_points[length], scenario_failed[length],
                 relative(before_least[length]), relative(after_most[length]));
        if (before_least[length] >= 0 || after_most[length] <= 0) begin
          point_name = $sformatf("%s, reset of %0d clk", kind_name(first), RESET_LENGTH[length]);
          fail("sweep coverage", "the sweep does not reach from before req rises to after ack_sync falls");
        end
      end
      $display("link_reset_sweep: %s cases: %0d ended by h2, %0d OKAY at h3, %0d ERROR from h2, %0d aborted at h3, %0d synced with CRST, %0d ERROR while CRST acted, %0d after g3, %0d other",
               kind_name(first), cases[first][ENDED_BEFORE], cases[first][OKAY_AT_H3], cases[first][ERROR_AT_H2],
               cases[first][ABORTED_AT_H3], cases[first][SYNCED_WITH_CRST], cases[first][ERROR_WHILE_CRST],
               cases[first][ASKED_AFTER], cases[first][UNEXPECTED]);
    end

    covered = 0;
    foreach (fall_bins[bin])
      covered += fall_bins[bin] != 0;
    $display("link_reset_sweep: crst fell in %0d of 16 sixteenths of the hclk period", covered);
`ifdef DM_SINGLE_PORT
    $display("link_reset_sweep: library writes that ended in ERROR while held left %0d words old, %0d new", held_old,
             held_new);
`endif
    if (failures == 0) begin
      $display("link_reset_sweep: %0d points, %0d handshakes, all passed", points, handshakes);
    end else begin
      show_failed_checks();
      $display("link_reset_sweep: %0d points, %0d handshakes, %0d points failed", points, handshakes, failed_points);
      $fatal(1, "check failed in link_reset_sweep: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
