`timescale 1ns/1ps

module freset_tb;
  import dm_chan_pkg::*;

  localparam int START_EDGES = 6;
  localparam int FIRST_EDGE = 8;
  localparam int READBACK_RESET_EDGES = 4;
  localparam int AFTER_EDGES = 4;
  localparam int SHOWN_FAILURES = 12;
  localparam int LENGTHS = 4;
  localparam int RESET_LENGTH [LENGTHS] = '{1, 2, 4, 24};
`ifdef DM_SINGLE_PORT
  localparam int COMMIT_CLOCKS = 20;
`else
  localparam int COMMIT_CLOCKS = 12;
`endif

  // kinds of access
  localparam int ASK_COMMIT = 0;
  localparam int ASK_LIB_READ = 1;
  localparam int ASK_NV_READ = 2;
  localparam int ASK_NV_CLEAR = 3;
  localparam int ASK_READBACK = 4;
`ifdef DM_SINGLE_PORT
  localparam int ASK_LIB_WRITE = 5;
  localparam int KINDS = 6;
`else
  localparam int KINDS = 5;
`endif

  localparam int IDLE = 0;
  localparam int OPEN = 1;
  localparam int DONE = 2;
  localparam int LOST = 3;

  // what became of the access that the reset met
  localparam int ENDED_BEFORE = 0;
  localparam int RAN_ACROSS = 1;
  localparam int NEVER_RAN = 2;
  localparam int OUTCOMES = 3;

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

  typedef struct {
    command_t command;
    realtime  at;
    int       id;
  } run_t;

  typedef struct {
    int       kind;
    int       state;
    int       asked;
    command_t want;
  } access_t;

  // a library access of the feeder at one clk edge, word address
  typedef struct packed {
    logic [1:0] enable;
    logic       write;
    logic [7:0] word;
  } lib_access_t;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        crst_pin_n = 1'b0;

  logic        commit_go = 1'b0;
  logic        commit_copy = 1'b0;
  logic [3:0]  commit_set = 4'd0;
  logic [7:0]  commit_enables = 8'hff;
  logic        op_valid = 1'b0;
  logic [2:0]  op_code = OP_NV_READ;
  logic [6:0]  op_entry = 7'd0;
  logic        op_half = 1'b0;
`ifdef DM_SINGLE_PORT
  logic [31:0] op_wdata = 32'd0;
`endif
  logic        pending;
  logic        aborted;
  logic        copy;
  logic        synced;
  logic        crst_seen;
  logic        crst_now;
  logic        op_done;
  logic [31:0] op_rdata;

  logic        flush;
  logic        flushed;
  logic        req;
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
    .abort_clear    (1'b0),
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

`ifndef DM_FLUSH
  assign flush = 1'b0;
  assign flushed = 1'b0;
`endif

  // compute side, its reset released once at start-up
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

  // word {copy, entry, half} of the library
  function automatic int word_of(input logic copy_bit, input logic [6:0] entry, input logic half);
    return int'({copy_bit, entry, half});
  endfunction

`ifdef DM_SINGLE_PORT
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

  // what the memories should hold
  logic [31:0] contents [512];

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

  function automatic logic [31:0] model_word(input int word);
    return contents[word];
  endfunction
`else
  always @(posedge clk) begin
    if (lib_ren[0])
      lib_rdata_0 <= library_entry(1'b0, lib_raddr);
    if (lib_ren[1])
      lib_rdata_1 <= library_entry(1'b1, lib_raddr);
  end

  function automatic logic [31:0] model_word(input int word);
    return library_word(word >= 256, 7'(word / 2), word[0]);
  endfunction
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
  int          point_edges;
  bit          checking = 1'b0;
  int          failures = 0;
  int          failed_points = 0;
  bit          point_failed;
  int          points = 0;
  int          operations = 0;
  string       point_name = "start-up";

  int          failed_checks [string];

  function automatic void fail(input string check, input string message);
    failures++;
    point_failed = 1'b1;
    if (!failed_checks.exists(check))
      failed_checks[check] = 0;
    failed_checks[check]++;
    if (failures <= SHOWN_FAILURES || failed_checks[check] == 1)
      $error("check failed in link_freset_sweep: %s: %s", point_name, message);
  endfunction

  function automatic void show_failed_checks();
    foreach (failed_checks[check])
      $display("link_freset_sweep: check %s failed %0d times", check, failed_checks[check]);
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      ASK_COMMIT:    return "commit";
      ASK_LIB_READ:  return "library read";
      ASK_NV_READ:   return "NOVALID read";
      ASK_NV_CLEAR:  return "NOVALID clear";
`ifdef DM_SINGLE_PORT
      ASK_LIB_WRITE: return "library write";
`endif
      default:       return "read-back";
    endcase
  endfunction

  function automatic string op_name(input logic [2:0] op);
    case (op)
      OP_COMMIT:    return "commit";
      OP_LIB_READ:  return "library read";
      OP_NV_READ:   return "NOVALID read";
      OP_NV_CLEAR:  return "NOVALID clear";
      OP_READBACK:  return "read-back";
`ifdef DM_SINGLE_PORT
      OP_LIB_WRITE: return "library write";
`endif
      default:      return $sformatf("op %0d", op);
    endcase
  endfunction

  function automatic bit is_op(input int kind);
`ifdef DM_SINGLE_PORT
    return kind == ASK_LIB_READ || kind == ASK_LIB_WRITE || kind == ASK_NV_READ || kind == ASK_NV_CLEAR;
`else
    return kind == ASK_LIB_READ || kind == ASK_NV_READ || kind == ASK_NV_CLEAR;
`endif
  endfunction

  function automatic bit is_library(input int kind);
`ifdef DM_SINGLE_PORT
    return kind == ASK_LIB_READ || kind == ASK_LIB_WRITE;
`else
    return kind == ASK_LIB_READ;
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

  // no-valid events, driven at the falling clk edge
  int          nv_left = 0;

  always @(negedge clk) begin
    nv_event = nv_left > 0;
    if (nv_left > 0)
      nv_left--;
  end

  // every operation that the feeder takes, with the holding register that it copies
  run_t        ran [$];
  int          runs_started = 0;
  int          runs_finished = 0;

  always @(posedge clk) begin
    if (core_rst_n && u_feeder.start) begin
      ran.push_back('{command: hold, at: $realtime, id: runs_started});
      runs_started++;
    end
    if (core_rst_n && u_feeder.finish)
      runs_finished = runs_started;
  end

  // Tile loads against the library reads that fed them, and the copy that the tiles switch to. A load is seen
  // two clk edges after the read of its word, or of its high word where an entry takes two reads.
  lib_access_t lib_seen [3];
  bit          loaded [8];
  logic        load_copy [8];
  logic [3:0]  load_set [8];
  logic [7:0]  load_enables;
  logic        tile_known = 1'b0;
  logic        tile_copy = 1'b0;
  logic [3:0]  tile_set = 4'd0;
  logic [7:0]  tile_enables = 8'd0;
  realtime     tile_switch_at = 0;
  int          tile_switches = 0;

  function automatic void load_tile();
    int          slot = -1;
    lib_access_t high = lib_seen[1];
    logic [6:0]  entry = high.word[7:1];
    logic        copy_bit = high.enable[1];
    logic [63:0] entry_bits;
    logic [55:0] expected;

    foreach (prm_load[k])
      if (prm_load[k])
        slot = slot < 0 ? k : 8;
    if (slot > 7) begin
      fail("tile labels", $sformatf("prm_load %b loads several tiles at one edge", prm_load));
      return;
    end
    if (high.write || !(high.enable == 2'b01 || high.enable == 2'b10) || entry[2:0] != 3'(slot)) begin
      fail("tile labels", $sformatf("tile %0d loaded with no read of its entry two clk edges before (enables %b, word %0d)",
                     slot, high.enable, high.word));
      return;
    end
`ifdef DM_SINGLE_PORT
    if (lib_seen[2].enable != high.enable || lib_seen[2].write || lib_seen[2].word != {entry, 1'b0} || !high.word[0]) begin
      fail("tile labels", $sformatf("tile %0d loaded without reading the low then the high word of entry %0d", slot, entry));
      return;
    end
    settle_word(word_of(copy_bit, entry, 1'b0), prm_data[31:0], 32'hffff_ffff);
    settle_word(word_of(copy_bit, entry, 1'b1), {8'd0, prm_data[55:32]}, 32'h00ff_ffff);
    expected = {contents[word_of(copy_bit, entry, 1'b1)][23:0], contents[word_of(copy_bit, entry, 1'b0)]};
`else
    entry_bits = library_entry(copy_bit, entry);
    expected = entry_bits[55:0];
`endif
    if (prm_data[55:0] !== expected)
      fail("tile labels", $sformatf("tile %0d loaded %h, entry %0d of copy %0d holds %h", slot, prm_data[55:0], entry, copy_bit,
                     expected));
    loaded[slot] = 1'b1;
    load_copy[slot] = copy_bit;
    load_set[slot] = entry[6:3];
    load_enables[slot] = prm_data[56];
  endfunction

  function automatic void switch_tiles();
    foreach (loaded[k])
      if (!loaded[k] || load_copy[k] != load_copy[0] || load_set[k] != load_set[0])
        fail("tile labels", $sformatf("tiles switched with tile %0d %s", k,
                       loaded[k] ? $sformatf("loaded from copy %0d set %0d, tile 0 from copy %0d set %0d", load_copy[k],
                                             load_set[k], load_copy[0], load_set[0]) : "not loaded"));
    tile_known = 1'b1;
    tile_copy = load_copy[0];
    tile_set = load_set[0];
    tile_enables = load_enables;
    tile_switch_at = $realtime;
    tile_switches++;
    foreach (loaded[k])
      loaded[k] = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (core_rst_n) begin
      if (prm_load != 0)
        load_tile();
      if (prm_commit)
        switch_tiles();
    end
    lib_seen[2] = lib_seen[1];
    lib_seen[1] = lib_seen[0];
`ifdef DM_SINGLE_PORT
    lib_seen[0] = '{enable: lib_ce, write: lib_we, word: lib_addr};
`else
    lib_seen[0] = '{enable: lib_ren, write: 1'b0, word: {lib_raddr, 1'b0}};
`endif
  end

  // the fabric's view of ack, through the same two flops as the link's own
  logic ack_sync;

  dm_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // The holding register may change only at an edge where the link runs and the feeder's synchronized req is
  // low. The values before each hclk edge are compared with those before the one before it.
  realtime     hclk_at;
  logic        rst_at_edge = 1'b0;
  command_t    last_hold;
  logic        last_req_sync = 1'b0;

  always @(posedge hclk) begin
    hclk_at = $realtime;
    if (checking && hold !== last_hold) begin
      if (!rst_at_edge)
        fail("hold in reset", $sformatf("hold_* changed from %h to %h at an edge with the link in reset", last_hold, hold));
      if (last_req_sync !== 1'b0)
        fail("hold while req_sync", $sformatf("hold_* changed from %h to %h while the feeder's req_sync was 1", last_hold,
                       hold));
    end
    rst_at_edge = rst_n;
    last_req_sync = u_feeder.u_req_sync.q;
    last_hold = hold;
  end

  // no-valid count as the fabric should read it; after a NOVALID clear that the reset cut, the count is either
  // of two until a read shows which
  logic [31:0] count = 32'd0;
  logic [31:0] count_cleared = 32'd0;
  bit          count_unsure = 1'b0;

  task automatic nv_events(input int events);
    count = count + 32'(events);
    count_cleared = count_cleared + 32'(events);
    nv_left = events;
    wait (nv_left == 0);
    @(posedge clk);
  endtask

`ifdef DM_SINGLE_PORT
  // A library write that the reset cut leaves its word old or new; the first read of the word or the end of the
  // point settles which.
  bit          word_unsure = 1'b0;
  int          unsure_word;
  logic [31:0] unsure_old;
  logic [31:0] unsure_new;
  int          same_word = -1;
  int          cut_written = -1;

  // the new word differs from the old one in every bit, so that a torn write shows
  function automatic logic [31:0] write_data(input int word);
    return ~contents[word];
  endfunction

  // a tile load or a read that shows the word that a cut write went to settles it, when the seen bits tell old
  // from new
  function automatic void settle_word(input int word, input logic [31:0] seen, input logic [31:0] mask);
    if (!word_unsure || word != unsure_word)
      return;
    if ((seen & mask) === (unsure_new & mask))
      contents[word] = unsure_new;
    else
      contents[word] = unsure_old;
    cut_written = (seen & mask) === (unsure_new & mask);
    word_unsure = 1'b0;
  endfunction

  function automatic void check_library();
    foreach (contents[word]) begin
      logic [31:0] value = stored(word);
      string name = $sformatf("word %0d of copy %0d", word % 256, word / 256);
      if (word_unsure && word == unsure_word) begin
        if (value === unsure_old || value === unsure_new) begin
          cut_written = value === unsure_new;
          contents[word] = value;
        end else begin
          fail("library words", $sformatf("%s holds %h after the reset cut its write; it holds the old %h or the new %h", name,
                         value, unsure_old, unsure_new));
        end
      end else if (value !== contents[word]) begin
        fail("library words", $sformatf("%s holds %h, expected %h", name, value, contents[word]));
      end
      if (stored(word) !== contents[word])
        store(word, contents[word]);
    end
    word_unsure = 1'b0;
  endfunction
`endif

  // the access that the reset met, whose run in the compute domain, if any, no request answers
  access_t     cut;
  bit          cut_droppable = 1'b0;
  bit          cut_ran = 1'b0;
  realtime     req_rose_at = 0;

  function automatic bit same_command(input command_t ran_command, input command_t want);
    if (ran_command.op != want.op)
      return 1'b0;
    case (want.op)
      OP_COMMIT:
        return ran_command.copy == want.copy && ran_command.set == want.set && ran_command.enables == want.enables;
      OP_LIB_READ:
        return ran_command.copy == want.copy && ran_command.entry == want.entry && ran_command.half == want.half;
`ifdef DM_SINGLE_PORT
      OP_LIB_WRITE:
        return ran_command.copy == want.copy && ran_command.entry == want.entry && ran_command.half == want.half
               && ran_command.data == want.data;
`endif
      default:
        return 1'b1;
    endcase
  endfunction

  function automatic string command_text(input command_t command);
    case (command.op)
      OP_COMMIT:    return $sformatf("commit of copy %0d set %0d enables %h", command.copy, command.set, command.enables);
      OP_LIB_READ:  return $sformatf("library read of copy %0d entry %0d half %0d", command.copy, command.entry, command.half);
`ifdef DM_SINGLE_PORT
      OP_LIB_WRITE: return $sformatf("library write of %h to copy %0d entry %0d half %0d", command.data, command.copy,
                                     command.entry, command.half);
`endif
      default:      return op_name(command.op);
    endcase
  endfunction

  // A completion takes the run that the feeder started for its own request, after req rose. A run from before
  // that is left over from the access that the reset cut, and only that one may go unanswered.
  function automatic void claim_run(input command_t want);
    run_t run;
    while (ran.size() != 0 && ran[0].at < req_rose_at) begin
      run = ran.pop_front();
      if (cut_droppable && same_command(run.command, cut.want)) begin
        cut_droppable = 1'b0;
        cut_ran = 1'b1;
      end else begin
        fail("lost run", $sformatf("the compute side ran a %s that no request took the reply of", command_text(run.command)));
      end
    end
    operations++;
    if (ran.size() == 0) begin
      fail("stale reply", $sformatf("%s completed with no run of its own in the compute domain", command_text(want)));
      return;
    end
    run = ran.pop_front();
    if (!same_command(run.command, want))
      fail("stale reply", $sformatf("%s completed, its request ran as a %s", command_text(want), command_text(run.command)));
    else if (run.id >= runs_finished)
      fail("stale reply", $sformatf("%s completed before its run in the compute domain finished", command_text(want)));
  endfunction

  function automatic void complete_op(input access_t access, input logic [31:0] data);
    int          word = word_of(!tile_copy, access.want.entry, access.want.half);
    logic [31:0] expected;

    claim_run(access.want);
    case (access.want.op)
      OP_LIB_READ: begin
        if (access.want.copy != !tile_copy)
          fail("COPY", $sformatf("library read went to copy %0d, the tiles use copy %0d", access.want.copy, tile_copy));
        expected = model_word(word);
`ifdef DM_SINGLE_PORT
        if (word_unsure && word == unsure_word) begin
          if (data !== unsure_old && data !== unsure_new)
            fail("library read data", $sformatf("read of a word whose write the reset cut returned %h, expected the old %h or the new %h",
                           data, unsure_old, unsure_new));
          contents[word] = data;
          expected = data;
          word_unsure = 1'b0;
          cut_written = data === unsure_new;
        end
`endif
        if (data !== expected)
          fail("library read data", $sformatf("read of entry %0d half %0d of copy %0d returned %h, expected %h", access.want.entry,
                         access.want.half, !tile_copy, data, expected));
      end
      OP_NV_READ: begin
        if (count_unsure && data === count_cleared) begin
          count = count_cleared;
          count_unsure = 1'b0;
        end else if (data !== count) begin
          fail("NOVALID count", count_unsure
               ? $sformatf("NOVALID read returned %h, expected %h or, had the cut clear run, %h", data, count, count_cleared)
               : $sformatf("NOVALID read returned %h, expected %h", data, count));
        end
        count_unsure = 1'b0;
      end
      OP_NV_CLEAR: begin
        count = 32'd0;
        count_unsure = 1'b0;
      end
`ifdef DM_SINGLE_PORT
      OP_LIB_WRITE: begin
        word = word_of(access.want.copy, access.want.entry, access.want.half);
        if (word_unsure && word == unsure_word)
          word_unsure = 1'b0;
        contents[word] = access.want.data;
      end
`endif
      default: ;
    endcase
  endfunction

  function automatic void complete_commit(input access_t access, input realtime pending_rose_at);
    if (copy !== access.want.copy)
      fail("COPY", $sformatf("commit of copy %0d left COPY %b", access.want.copy, copy));
    if (hclk_at - pending_rose_at < COMMIT_CLOCKS * period_ns)
      fail("commit length", $sformatf("PENDING was 1 for %0.3f ns, the compute side alone takes %0d clk cycles (%0.3f ns)",
                     hclk_at - pending_rose_at, COMMIT_CLOCKS, COMMIT_CLOCKS * period_ns));
    claim_run(access.want);
    if (tile_switch_at < req_rose_at || !tile_known || tile_copy != access.want.copy || tile_set != access.want.set
        || tile_enables != access.want.enables)
      fail("tile switch", $sformatf("PENDING cleared, the tiles last switched %s to copy %0d set %0d enables %h; the commit was %s",
                     tile_switch_at < req_rose_at ? "before its request" : "after its request", tile_copy, tile_set,
                     tile_enables, command_text(access.want)));
  endfunction

  function automatic void complete_readback();
    command_t want = '0;
    want.op = OP_READBACK;
    claim_run(want);
    if (copy !== (tile_known && tile_copy))
      fail("COPY", $sformatf("read-back gave COPY %b, the tiles use copy %0d%s", copy, tile_copy, tile_known ? "" : " (none yet)"));
  endfunction

  function automatic access_t readback_access(input int state, input int asked);
    access_t access = '{kind: ASK_READBACK, state: state, asked: asked, want: '0};
    access.want.op = OP_READBACK;
    return access;
  endfunction

  function automatic bit channel_quiet();
    return rst_n && !req && !ack && !ack_sync && !flush && !flushed && u_feeder.u_req_sync.q === 1'b0
           && u_feeder.state == 0 && !pending && synced && !crst_now && nv_left == 0;
  endfunction

  // fabric side, driven a little after each hclk edge as the bus slave would
  int          edge_number;

  task automatic hclk_step();
    @(posedge hclk);
    #(drive_ns);
    edge_number++;
  endtask

  function automatic void ask(inout access_t access, input int kind, input int tag);
    command_t want = '0;

    want.op = kind == ASK_COMMIT ? OP_COMMIT : kind == ASK_LIB_READ ? OP_LIB_READ : kind == ASK_NV_READ ? OP_NV_READ
            : kind == ASK_NV_CLEAR ? OP_NV_CLEAR : OP_READBACK;
    want.copy = !copy;
    want.entry = 7'(tag * 11 + 3);
    want.half = tag[1];
`ifdef DM_SINGLE_PORT
    if (kind == ASK_LIB_WRITE)
      want.op = OP_LIB_WRITE;
    if (same_word >= 0)
      {want.entry, want.half} = 8'(same_word);
    else if (kind == ASK_LIB_WRITE)
      same_word = int'({want.entry, want.half});
    want.data = write_data(word_of(want.copy, want.entry, want.half));
`endif
    access = '{kind: kind, state: OPEN, asked: edge_number, want: want};

    if (kind == ASK_COMMIT) begin
      // SET and CAND_EN written ahead of the CTRL write with SWAP = 1
      commit_set = 4'(tag * 5 + 1);
      commit_enables = 8'(tag * 37 + 1);
      commit_copy = !copy;
      commit_go = 1'b1;
      access.want.set = commit_set;
      access.want.enables = commit_enables;
    end else if (kind != ASK_READBACK) begin
      op_code = want.op;
      op_entry = want.entry;
      op_half = want.half;
`ifdef DM_SINGLE_PORT
      op_wdata = want.data;
`endif
    end
  endfunction

  // One point: after edge FIRST_EDGE an access (for a read-back, a fabric reset that starts one), then the
  // link's reset asserted after edge reset_edge for length edges (none when negative), and after it a NOVALID
  // read that waits through the read-back, followed by the script of accesses, each with its own answer checked.
  task automatic run_point(input int kind, input int phase, input int reset_edge, input int length, input int tag,
                           output int req_rose, output int sync_fell, output int outcome);
    access_t bus;
    access_t readback;
    int      script [$];
    int      reset_left = 0;
    bit      swept_over = reset_edge < 0;
    bit      closing = 1'b0;
    int      settle = 0;
    logic    last_pending;
    logic    last_synced;
    logic    last_req;
    logic    last_ack_sync;
    realtime pending_rose_at = 0;
    int      switches_before;
    int      script_commits = 0;
    int      commits_run;

    point_failed = 1'b0;
    bus = '{kind: ASK_NV_READ, state: IDLE, asked: -1, want: '0};
    readback = readback_access(IDLE, -1);
    cut = '{kind: kind, state: IDLE, asked: -1, want: '0};
    cut_droppable = 1'b0;
    cut_ran = 1'b0;
    outcome = ENDED_BEFORE;
`ifdef DM_SINGLE_PORT
    same_word = -1;
    cut_written = -1;
`endif

    // events while the channel is quiet, so that a count read has one right value
    nv_events(1 + tag % 4);
    switches_before = tile_switches;

    realign_ns = (phase + 0.5) * period_ns / phase_steps;
    realign_asked = 1'b1;
    wait (!realign_asked);

    if (reset_edge >= 0) begin
      script.push_back(ASK_COMMIT);
      script.push_back(ASK_LIB_READ);
`ifdef DM_SINGLE_PORT
      script.push_back(ASK_LIB_WRITE);
      script.push_back(ASK_LIB_READ);
`endif
      script.push_back(ASK_NV_READ);
      script.push_back(ASK_COMMIT);
      script.push_back(ASK_LIB_READ);
      script.push_back(ASK_NV_READ);
      foreach (script[k])
        script_commits += script[k] == ASK_COMMIT;
    end

    edge_number = -1;
    req_rose = -1;
    sync_fell = -1;
    last_pending = pending;
    last_synced = synced;
    last_req = req;
    last_ack_sync = ack_sync;

    while (settle < 2) begin
      hclk_step();
      if (edge_number >= point_edges) begin
        fail("hang", $sformatf("no end after %0d hclk edges: req %b ack %b ack_sync %b flush %b flushed %b pending %b synced %b, %0d accesses left",
                       point_edges, req, ack, ack_sync, flush, flushed, pending, synced, script.size()));
        show_failed_checks();
        $fatal(1, "check failed in link_freset_sweep: %s: the channel hangs", point_name);
      end

      if (req && !last_req) begin
        req_rose_at = hclk_at;
        if (req_rose < 0 && edge_number > FIRST_EDGE)
          req_rose = edge_number;
      end
      if (req_rose >= 0 && sync_fell < 0 && last_ack_sync && !ack_sync)
        sync_fell = edge_number;

      // completions after this edge, none while the link was in reset at it
      closing = 1'b0;
      commit_go = 1'b0;
      if (rst_at_edge) begin
        if (pending && !last_pending)
          pending_rose_at = hclk_at;
        if (bus.state == OPEN && bus.kind == ASK_COMMIT && edge_number == bus.asked + 1 && !pending)
          fail("commit start", "PENDING did not rise after the CTRL write");
        if (op_done) begin
          if (bus.state == OPEN && is_op(bus.kind)) begin
            complete_op(bus, op_rdata);
            bus.state = DONE;
            closing = 1'b1;
          end else begin
            fail("stale reply", $sformatf("op_done after edge %0d with no bus access waiting", edge_number));
          end
        end
        if (last_pending && !pending) begin
          if (bus.state == OPEN && bus.kind == ASK_COMMIT) begin
            complete_commit(bus, pending_rose_at);
            bus.state = DONE;
          end else begin
            fail("stale reply", $sformatf("PENDING fell after edge %0d with no commit asked", edge_number));
          end
        end
        if (!last_synced && synced) begin
          if (readback.state == OPEN) begin
            complete_readback();
            readback.state = DONE;
          end else begin
            fail("stale reply", $sformatf("SYNCED rose after edge %0d with no fabric reset before it", edge_number));
          end
        end
      end

      // the reset swept against the access, and the one that starts a read-back
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n = 1'b1;
          readback = readback_access(OPEN, edge_number);
          if (edge_number > reset_edge && reset_edge >= 0) begin
            // a NOVALID read captured as the reset ends waits for the read-back
            swept_over = 1'b1;
            ask(bus, ASK_NV_READ, tag + 1);
          end
        end
      end
      if (edge_number == FIRST_EDGE) begin
        if (kind == ASK_READBACK) begin
          rst_n = 1'b0;
          reset_left = READBACK_RESET_EDGES;
          commit_set = 4'd0;
          commit_enables = 8'hff;
        end else begin
          ask(bus, kind, tag);
        end
      end
      if (edge_number == reset_edge) begin
        rst_n = 1'b0;
        reset_left = length;
        commit_go = 1'b0;
        commit_set = 4'd0;
        commit_enables = 8'hff;
        closing = 1'b0;
        if (bus.state == OPEN) begin
          bus.state = LOST;
          cut = bus;
        end else if (readback.state == OPEN) begin
          readback.state = LOST;
          cut = readback;
        end
        if (cut.state == LOST) begin
          cut_droppable = 1'b1;
          if (cut.want.op == OP_NV_CLEAR) begin
            count_unsure = 1'b1;
            count_cleared = 32'd0;
          end
`ifdef DM_SINGLE_PORT
          if (cut.want.op == OP_LIB_WRITE) begin
            word_unsure = 1'b1;
            unsure_word = word_of(cut.want.copy, cut.want.entry, cut.want.half);
            unsure_old = contents[unsure_word];
            unsure_new = cut.want.data;
          end
`endif
        end
      end

      // The script, one access after another as a bus master issues them. A CTRL write waits until req and the
      // feeder's req_sync are low, because its commit_go loads the holding register whatever the channel does.
      // No-valid events come while the commit runs, when no NOVALID access can.
      if (swept_over && rst_n && reset_left == 0 && bus.state != OPEN && !closing && script.size() != 0
          && (script[0] != ASK_COMMIT || synced && !pending && !req && u_feeder.u_req_sync.q === 1'b0)) begin
        ask(bus, script[0], tag + 2 + script.size());
        if (script[0] == ASK_COMMIT) begin
          nv_left = 1 + tag % 3;
          count = count + 32'(nv_left);
          count_cleared = count_cleared + 32'(nv_left);
        end
        void'(script.pop_front());
      end

      // library accesses wait while a commit is pending or before the read-back, and the transfer is lost in reset
      op_valid = (bus.state == OPEN || closing) && is_op(bus.kind) && rst_n
              && !(is_library(bus.kind) && (pending || !synced));
`ifdef DM_SINGLE_PORT
      // hwdata changes at every edge outside the write's data phase
      if (!((bus.state == OPEN || closing) && bus.kind == ASK_LIB_WRITE))
        op_wdata = 32'(edge_number) * 32'h9e37_79b9;
`endif

      last_pending = pending;
      last_synced = synced;
      last_req = req;
      last_ack_sync = ack_sync;

      if (swept_over && bus.state != OPEN && readback.state != OPEN && reset_left == 0 && script.size() == 0
          && edge_number > FIRST_EDGE && channel_quiet())
        settle++;
      else
        settle = 0;
    end

    // the point as a whole
    if (ran.size() != 0) begin
      fail("lost run", $sformatf("%0d operations ran in the compute domain and never completed, the first a %s", ran.size(),
                     command_text(ran[0].command)));
      ran.delete();
    end
    if (copy !== (tile_known && tile_copy))
      fail("COPY", $sformatf("COPY %b at the end of the point, the tiles use copy %0d", copy, tile_copy));
    if (cut.state == LOST)
      outcome = cut_ran ? RAN_ACROSS : NEVER_RAN;
    commits_run = script_commits + (kind == ASK_COMMIT && (cut.state != LOST || cut_ran));
    if (tile_switches - switches_before != commits_run)
      fail("tile switch", $sformatf("the tiles switched %0d times in a point with %0d commits that ran", tile_switches - switches_before,
                     commits_run));
`ifdef DM_SINGLE_PORT
    check_library();
    if (cut.state == LOST && cut.want.op == OP_LIB_WRITE && cut_written != cut_ran)
      fail("library words", $sformatf("the write that the reset cut left its word %s, the compute side %s it",
                     cut_written == 1 ? "new" : "old", cut_ran ? "ran" : "never ran"));
`endif
    if (point_failed)
      failed_points++;
  endtask

  function automatic string relative(input int value);
    return value >= 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  task automatic first_commit();
    access_t bus;
    realtime pending_rose_at;

    ask(bus, ASK_COMMIT, 0);
    hclk_step();
    commit_go = 1'b0;
    req_rose_at = 0;
    pending_rose_at = hclk_at;
    for (int wait_edge = 0; pending || !channel_quiet(); wait_edge++) begin
      if (wait_edge == point_edges)
        $fatal(1, "check failed in link_freset_sweep: start-up: the first commit does not end");
      hclk_step();
    end
    complete_commit(bus, pending_rose_at);
  endtask

  initial begin
    int  plan_req;
    int  plan_sync;
    int  req_rose;
    int  sync_fell;
    int  outcome;
    int  tag;
    int  start_edge;
    int  before_least [LENGTHS];
    int  after_most [LENGTHS];
    int  scenario_points [LENGTHS];
    int  scenario_failed [LENGTHS];
    int  outcomes [KINDS][OUTCOMES];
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
    point_edges = int'(16.0 * (COMMIT_CLOCKS + 16) * period_ns / hclk_period_ns) + 400;
    $timeformat(-9, 3, " ns", 12);
    $display("run link_freset_sweep, clk period %0.3f ns, hclk period %0.3f ns, %0d phases", period_ns, hclk_period_ns,
             phase_steps);
`ifdef DM_FLUSH
    $display("link_freset_sweep: link and feeder with the flush after a fabric reset");
`endif
`ifdef DM_SINGLE_PORT
    $display("link_freset_sweep: single-port library, library writes through the link");
    load_library();
`endif

    watchdog_ns = 1.0 * KINDS * LENGTHS * phase_steps * point_edges * point_edges * hclk_period_ns;
    fork
      begin
        #(watchdog_ns);
        $fatal(1, "check failed in link_freset_sweep: watchdog after %0.1f ns", watchdog_ns);
      end
    join_none

    // both resets, then a commit so that the tiles hold a known copy
    edge_number = 0;
    repeat (START_EDGES) @(posedge hclk);
    #(drive_ns);
    rst_n = 1'b1;
    @(negedge clk);
    crst_pin_n = 1'b1;
    for (int wait_edge = 0; !channel_quiet(); wait_edge++) begin
      if (wait_edge == point_edges)
        $fatal(1, "check failed in link_freset_sweep: start-up: the resets do not settle");
      @(posedge hclk);
    end
    repeat (2) @(posedge hclk);
    checking = 1'b1;
    hclk_step();
    first_commit();

    tag = 1;
    for (int kind = 0; kind < KINDS; kind++) begin
      start_edge = kind == ASK_READBACK ? FIRST_EDGE + READBACK_RESET_EDGES : FIRST_EDGE;
      foreach (scenario_points[length]) begin
        scenario_points[length] = 0;
        scenario_failed[length] = 0;
        before_least[length] = 1000;
        after_most[length] = -1000;
      end
      for (int phase = 0; phase < phase_steps; phase++) begin
        point_name = $sformatf("%s, phase %0d of %0d, plan", kind_name(kind), phase, phase_steps);
        run_point(kind, phase, -1, 0, tag, plan_req, plan_sync, outcome);
        if (plan_req < 0 || plan_sync < plan_req) begin
          fail("bench", $sformatf("handshake not seen in the plan: req rose %0d, ack_sync fell %0d", plan_req, plan_sync));
          continue;
        end
        for (int length = 0; length < LENGTHS; length++) begin
          for (int reset_edge = start_edge; reset_edge <= plan_sync + AFTER_EDGES; reset_edge++) begin
            automatic int was_failed = failed_points;
            tag++;
            point_name = $sformatf("%s, phase %0d of %0d, reset of %0d hclk after edge %0d (req rises %s, ack_sync falls %s)",
                                   kind_name(kind), phase, phase_steps, RESET_LENGTH[length], reset_edge,
                                   relative(plan_req - reset_edge), relative(plan_sync - reset_edge));
            run_point(kind, phase, reset_edge, RESET_LENGTH[length], tag, req_rose, sync_fell, outcome);
            outcomes[kind][outcome]++;
            before_least[length] = reset_edge - plan_req < before_least[length] ? reset_edge - plan_req : before_least[length];
            after_most[length] = reset_edge - plan_sync > after_most[length] ? reset_edge - plan_sync : after_most[length];
            points++;
            scenario_points[length]++;
            scenario_failed[length] += failed_points - was_failed;
          end
        end
      end
      for (int length = 0; length < LENGTHS; length++) begin
        $display("link_freset_sweep: %s, reset of %0d hclk, %0d points, %0d failed, reset from %s edges of req rising to %s of ack_sync falling",
                 kind_name(kind), RESET_LENGTH[length], scenario_points[length], scenario_failed[length],
                 relative(before_least[length]), relative(after_most[length]));
        if (before_least[length] > 0 || after_most[length] <= 0) begin
          point_name = $sformatf("%s, reset of %0d hclk", kind_name(kind), RESET_LENGTH[length]);
          fail("sweep coverage", "the sweep does not reach from req rising to after ack_sync falls");
        end
      end
      $display("link_freset_sweep: %s, %0d ended before the reset, %0d cut and ran in the compute domain, %0d cut and never ran",
               kind_name(kind), outcomes[kind][ENDED_BEFORE], outcomes[kind][RAN_ACROSS], outcomes[kind][NEVER_RAN]);
    end

    if (failures == 0) begin
      $display("link_freset_sweep: %0d points, %0d operations, all passed", points, operations);
    end else begin
      show_failed_checks();
      $display("link_freset_sweep: %0d points, %0d operations, %0d points failed", points, operations, failed_points);
      $fatal(1, "check failed in link_freset_sweep: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
