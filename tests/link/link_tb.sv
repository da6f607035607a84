`timescale 1ns/1ps

module link_tb;
  import dm_chan_pkg::*;

  localparam int RESET_EDGES = 4;
  localparam int BEFORE_EDGES = 4;
  localparam int AFTER_EDGES = 4;
  localparam int POINT_EDGES = 200;
  localparam int SHOWN_FAILURES = 12;

  // kinds of the first and second request of a point
  localparam int ASK_OP = 0;
  localparam int ASK_COMMIT = 1;
  localparam int ASK_READBACK = 2;

  typedef struct packed {
    logic [2:0] op;
    logic       copy;
    logic [3:0] set;
    logic [7:0] enables;
    logic [6:0] entry;
    logic       half;
  } command_t;

  typedef struct packed {
    command_t    command;
    logic [31:0] data;
  } run_t;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DONE
  } state_t;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        crst_n = 1'b0;

  logic        commit_go = 1'b0;
  logic        commit_copy = 1'b0;
  logic [3:0]  commit_set = 4'd0;
  logic [7:0]  commit_enables = 8'd0;
  logic        op_valid = 1'b0;
  logic [2:0]  op_code = OP_NV_READ;
  logic [6:0]  op_entry = 7'd0;
  logic        op_half = 1'b0;
  logic        pending;
  logic        aborted;
  logic        copy;
  logic        synced;
  logic        crst_seen;
  logic        crst_now;
  logic        op_done;
  logic [31:0] op_rdata;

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
    .abort_clear    (1'b0),
    .pending        (pending),
    .aborted        (aborted),
    .copy           (copy),
    .synced         (synced),
    .crst_seen      (crst_seen),
    .crst_now       (crst_now),
    .op_done        (op_done),
    .op_rdata       (op_rdata),
    .req            (req),
    .hold_op        (hold.op),
    .hold_copy      (hold.copy),
    .hold_set       (hold.set),
    .hold_enables   (hold.enables),
    .hold_entry     (hold.entry),
    .hold_half      (hold.half),
    .ack            (ack),
    .crst           (crst),
    .result_data    (result_data),
    .result_known   (result_known),
    .result_copy    (result_copy)
  );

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

  function automatic void fail(input string message);
    failures++;
    point_failed = 1'b1;
    if (failures <= SHOWN_FAILURES)
      $error("check failed in link_sweep: %s: %s", point_name, message);
  endfunction

  function automatic string kind_name(input int kind);
    return kind == ASK_OP ? "op" : kind == ASK_COMMIT ? "commit" : "read-back";
  endfunction

  function automatic logic [31:0] library_word(input logic copy_bit, input logic [6:0] entry, input logic half);
    return {entry, half, copy_bit, 7'h5a ^ entry, 16'hc3a5 ^ {entry, half, copy_bit, entry}};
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

  // compute side, answering as the feeder does
  logic        req_sync;
  logic        seen_sync;
  logic        armed;
  logic        take_hold;
  state_t      state;
  int          run_left;
  command_t    command;
  logic        known;
  logic        active_copy;
  logic [31:0] nv_count;
  run_t        ran [$];

  dm_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  dm_sync u_seen_sync (
    .clk (clk),
    .d   (crst_seen),
    .q   (seen_sync)
  );

  // the cycle the compute side copies hold, as the feeder's start
  assign take_hold = crst_n && state == IDLE && armed && req_sync;

  always @(posedge clk) begin
    if (!crst_n) begin
      crst <= 1'b1;
      armed <= 1'b0;
      state <= IDLE;
      ack <= 1'b0;
      known <= 1'b0;
      active_copy <= 1'b0;
      nv_count <= 32'd0;
      run_left <= 0;
    end else begin
      if (seen_sync)
        crst <= 1'b0;
      if (!crst && !req_sync)
        armed <= 1'b1;

      case (state)
        IDLE: begin
          if (take_hold) begin
            command <= hold;
            run_left <= hold.op == OP_COMMIT ? 10 : hold.op == OP_LIB_READ ? 1 : 0;
            state <= RUN;
          end
        end
        RUN: begin
          if (run_left > 0) begin
            run_left <= run_left - 1;
          end else begin
            run_t result;
            result.command = command;
            case (command.op)
              OP_LIB_READ: result.data = library_word(command.copy, command.entry, command.half);
              OP_NV_READ:  result.data = nv_count;
              default:     result.data = 32'd0;
            endcase
            ran.push_back(result);
            result_data <= result.data;
            result_known <= known || (command.op == OP_COMMIT);
            result_copy <= (command.op == OP_COMMIT) ? command.copy : active_copy;
            nv_count <= (command.op == OP_NV_CLEAR) ? 32'd0 : nv_count + 32'd1;
            if (command.op == OP_COMMIT) begin
              known <= 1'b1;
              active_copy <= command.copy;
            end
            state <= DONE;
          end
        end
        default: begin
          if (!ack) begin
            ack <= 1'b1;
          end else if (!req_sync) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // the fabric's view of ack, through the same two flops as the link's own
  logic ack_sync;

  dm_sync u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  // handshake and holding register checks, on the values before each hclk edge
  command_t    asked [$];
  logic        expected_known = 1'b0;
  logic        expected_copy = 1'b0;
  logic [31:0] expected_count = 32'd0;
  logic        last_req;
  logic        last_ack;
  logic        last_ack_sync;
  logic        last_pending;
  logic        last_synced;
  command_t    last_hold;

  function automatic int kind_of(input logic [2:0] op);
    return op == OP_COMMIT ? ASK_COMMIT : op == OP_READBACK ? ASK_READBACK : ASK_OP;
  endfunction

  function automatic void complete(input int kind, input logic [31:0] data);
    command_t want;
    run_t done;
    logic [31:0] expected;

    if (asked.size() == 0) begin
      fail($sformatf("%s completed, none was asked", kind_name(kind)));
      return;
    end
    want = asked.pop_front();
    if (kind != kind_of(want.op)) begin
      fail($sformatf("%s completed while op %0d was asked first", kind_name(kind), want.op));
      return;
    end
    if (ran.size() == 0) begin
      fail($sformatf("op %0d completed without running in the compute domain", want.op));
      return;
    end
    done = ran.pop_front();
    if (done.command.op != want.op) begin
      fail($sformatf("op %0d completed, the compute domain ran op %0d", want.op, done.command.op));
      return;
    end

    case (want.op)
      OP_COMMIT: begin
        if (done.command.copy != want.copy || done.command.set != want.set || done.command.enables != want.enables)
          fail($sformatf("commit of copy %0d set %0d enables %h ran as copy %0d set %0d enables %h", want.copy,
                         want.set, want.enables, done.command.copy, done.command.set, done.command.enables));
        if (copy !== want.copy)
          fail($sformatf("commit of copy %0d left COPY %b", want.copy, copy));
        expected_known = 1'b1;
        expected_copy = want.copy;
      end
      OP_READBACK: begin
        if (copy !== (expected_known && expected_copy))
          fail($sformatf("read-back gave COPY %b, expected %b", copy, expected_known && expected_copy));
      end
      default: begin
        expected = want.op == OP_LIB_READ ? library_word(!copy, want.entry, want.half)
                 : want.op == OP_NV_READ ? expected_count : 32'd0;
        if (want.op == OP_LIB_READ && (done.command.entry != want.entry || done.command.half != want.half
                                       || done.command.copy != !copy))
          fail($sformatf("read of entry %0d half %0d ran as entry %0d half %0d copy %0d", want.entry, want.half,
                         done.command.entry, done.command.half, done.command.copy));
        if (data !== expected)
          fail($sformatf("op %0d returned %h, expected %h", want.op, data, expected));
      end
    endcase
    expected_count = want.op == OP_NV_CLEAR ? 32'd0 : expected_count + 32'd1;
  endfunction

  always @(posedge hclk) begin
    if (checking) begin
      if (req && !last_req) begin
        handshakes++;
        if (last_ack_sync || last_ack)
          fail($sformatf("req rose while ack_sync was %b and ack %b from the previous handshake", last_ack_sync,
                         last_ack));
      end
      // contract: hold is written only while req is low and copied once after the synchronized req rises
      if (hold !== last_hold && last_req)
        fail($sformatf("hold_* changed from %h to %h while req was 1", last_hold, hold));

      if (op_done)
        complete(ASK_OP, op_rdata);
      if (last_pending && !pending)
        complete(ASK_COMMIT, 32'd0);
      if (!last_synced && synced)
        complete(ASK_READBACK, 32'd0);
    end
    last_req = req;
    last_ack = ack;
    last_ack_sync = ack_sync;
    last_pending = pending;
    last_synced = synced;
    last_hold = hold;
  end

  // the same contract on the compute side: hold stays from the clk edge at which req_sync rose until the
  // model copies it, on the values before each clk edge; the window closes uncopied if req_sync falls first
  logic        clk_last_req_sync;
  command_t    clk_last_hold;
  command_t    window_hold;
  bit          window;

  always @(posedge clk) begin
    if (req_sync === 1'b1 && clk_last_req_sync === 1'b0) begin
      window = 1'b1;
      window_hold = clk_last_hold;
    end
    if (req_sync !== 1'b1)
      window = 1'b0;
    if (checking && window && hold !== window_hold) begin
      fail($sformatf("hold_* changed from %h to %h after req_sync rose, before the compute side copied it",
                     window_hold, hold));
      window_hold = hold;
    end
    if (take_hold)
      window = 1'b0;
    clk_last_req_sync = req_sync;
    clk_last_hold = hold;
  end

  // fabric side, driven a little after each hclk edge as the bus slave's decode would
  int          edge_number;
  bit          op_asked;
  bit          op_last;
  int          reset_left;

  task automatic hclk_step();
    @(posedge hclk);
    #(drive_ns);
    edge_number++;
  endtask

  task automatic ask(input int kind, input int tag);
    command_t want;

    want.copy = tag[0] ^ tag[3];
    want.set = 4'(tag * 5);
    want.enables = 8'(tag * 37 + 1);
    want.entry = 7'(tag * 11);
    want.half = tag[1];
    want.op = OP_READBACK;
    if (kind == ASK_OP) begin
      want.op = tag % 3 == 0 ? OP_LIB_READ : tag % 3 == 1 ? OP_NV_READ : OP_NV_CLEAR;
      op_code = want.op;
      op_entry = want.entry;
      op_half = want.half;
      op_asked = 1'b1;
      op_last = 1'b0;
    end else if (kind == ASK_COMMIT) begin
      want.op = OP_COMMIT;
      commit_go = 1'b1;
      commit_copy = want.copy;
      commit_set = want.set;
      commit_enables = want.enables;
    end else begin
      rst_n = 1'b0;
      reset_left = RESET_EDGES;
    end
    asked.push_back(want);
  endtask

  function automatic bit second_legal(input int kind);
    if (kind == ASK_OP)
      return !op_asked && rst_n && reset_left == 0;
    return !op_asked && !commit_go && rst_n && reset_left == 0 && !pending && synced && !crst_now;
  endfunction

  function automatic bit quiet();
    return !op_asked && !commit_go && rst_n && reset_left == 0 && !pending && synced && !crst_now && !req
           && !ack_sync && !ack && !req_sync && state == IDLE;
  endfunction

  // One point: the first request after edge 0 of a new phase, the second after edge second_edge (none when
  // negative). Edges at which req, ack and ack_sync fell are returned, and the first at which the second
  // request may be made.
  task automatic run_point(input int first, input int second, input int phase, input int second_edge,
                           input int first_tag, input int second_tag, output int req_fell, output int ack_fell,
                           output int sync_fell, output int legal_from);
    bit   placed;
    int   settle;
    logic was_req;
    logic was_ack;
    logic was_sync;

    point_failed = 1'b0;
    realign_ns = (phase + 0.5) * period_ns / phase_steps;
    realign_asked = 1'b1;
    wait (!realign_asked);

    edge_number = -1;
    req_fell = -1;
    ack_fell = -1;
    sync_fell = -1;
    legal_from = -1;
    placed = second_edge < 0;
    settle = 0;
    was_req = req;
    was_ack = ack;
    was_sync = ack_sync;

    while (settle < 2) begin
      hclk_step();
      if (edge_number >= POINT_EDGES) begin
        fail($sformatf("no end after %0d hclk edges: req %b ack %b ack_sync %b pending %b synced %b", POINT_EDGES,
                       req, ack, ack_sync, pending, synced));
        $fatal(1, "check failed in link_sweep: %s: the link hangs", point_name);
      end

      // closing edges of the first handshake
      if (was_req && !req && req_fell < 0)
        req_fell = edge_number;
      if (was_ack && !ack && ack_fell < 0)
        ack_fell = edge_number;
      if (was_sync && !ack_sync && sync_fell < 0)
        sync_fell = edge_number;
      was_req = req;
      was_ack = ack;
      was_sync = ack_sync;

      // requests in flight
      commit_go = 1'b0;
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0)
          rst_n = 1'b1;
      end
      if (op_last) begin
        op_asked = 1'b0;
        op_last = 1'b0;
      end else if (op_asked && op_done) begin
        op_last = 1'b1;
      end

      // new requests
      if (edge_number == 0)
        ask(first, first_tag);
      if (legal_from < 0 && edge_number > 0 && second_legal(second))
        legal_from = edge_number;
      if (edge_number == second_edge) begin
        if (second_legal(second))
          ask(second, second_tag);
        else
          fail($sformatf("second request not allowed after edge %0d", edge_number));
        placed = 1'b1;
      end

      // library reads wait while a commit is pending or before the read-back
      op_valid = op_asked && rst_n && !crst_now && !(op_code == OP_LIB_READ && (pending || !synced));

      if (placed && edge_number > 0 && quiet() && asked.size() == 0)
        settle++;
      else
        settle = 0;
    end

    if (ran.size() != 0)
      fail($sformatf("%0d operations ran in the compute domain and never completed, the first op %0d",
                     ran.size(), ran[0].command.op));
    ran.delete();
    if (point_failed)
      failed_points++;
  endtask

  function automatic string relative(input int value);
    return value >= 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  initial begin
    int  req_fell;
    int  ack_fell;
    int  sync_fell;
    int  legal_from;
    int  plan_req;
    int  plan_ack;
    int  plan_sync;
    int  plan_legal;
    int  first_edge;
    int  tag;
    int  scenario_points;
    int  scenario_failed;
    int  gap_least;
    int  gap_most;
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
    $display("run link_sweep, clk period %0.3f ns, hclk period %0.3f ns, %0d phases", period_ns, hclk_period_ns,
             phase_steps);

    watchdog_ns = 6.0 * phase_steps * 24 * POINT_EDGES * hclk_period_ns;
    fork
      begin
        #(watchdog_ns);
        $fatal(1, "check failed in link_sweep: watchdog after %0.1f ns", watchdog_ns);
      end
    join_none

    // both resets; the compute domain holds crst until the fabric has seen it
    edge_number = 0;
    op_asked = 1'b0;
    op_last = 1'b0;
    reset_left = 0;
    repeat (RESET_EDGES + 2) @(posedge hclk);
    #(drive_ns);
    rst_n = 1'b1;
    @(posedge clk);
    #(0.2 * period_ns);
    crst_n = 1'b1;
    for (int wait_edge = 0; !(synced && !crst_now && !crst && armed && !ack_sync); wait_edge++) begin
      if (wait_edge == POINT_EDGES)
        $fatal(1, "check failed in link_sweep: start-up: the resets do not settle");
      @(posedge hclk);
    end
    repeat (2) @(posedge hclk);
    checking = 1'b1;

    tag = 1;
    for (int first = ASK_OP; first <= ASK_READBACK; first++) begin
      for (int second = ASK_OP; second <= ASK_COMMIT; second++) begin
        scenario_points = 0;
        scenario_failed = failed_points;
        gap_least = POINT_EDGES;
        gap_most = 0;
        for (int phase = 0; phase < phase_steps; phase++) begin
          point_name = $sformatf("%s then %s, phase %0d of %0d, plan", kind_name(first), kind_name(second), phase,
                                 phase_steps);
          run_point(first, second, phase, -1, phase, tag, plan_req, plan_ack, plan_sync, plan_legal);
          if (plan_req < 0 || plan_ack < plan_req || plan_sync < plan_ack || plan_legal < 0) begin
            fail($sformatf("closing edges not seen: req %0d ack %0d ack_sync %0d, second request from %0d",
                           plan_req, plan_ack, plan_sync, plan_legal));
            continue;
          end
          gap_least = plan_sync - plan_req < gap_least ? plan_sync - plan_req : gap_least;
          gap_most = plan_sync - plan_req > gap_most ? plan_sync - plan_req : gap_most;

          first_edge = plan_req - BEFORE_EDGES > plan_legal ? plan_req - BEFORE_EDGES : plan_legal;
          for (int second_edge = first_edge; second_edge <= plan_sync + AFTER_EDGES; second_edge++) begin
            tag++;
            point_name = $sformatf("%s then %s, phase %0d of %0d, second after req fell %s, ack fell %s, ack_sync fell %s",
                                   kind_name(first), kind_name(second), phase, phase_steps,
                                   relative(second_edge - plan_req), relative(second_edge - plan_ack),
                                   relative(second_edge - plan_sync));
            run_point(first, second, phase, second_edge, phase, tag, req_fell, ack_fell, sync_fell, legal_from);
            if (req_fell != plan_req)
              fail($sformatf("req fell at edge %0d, at %0d in the plan", req_fell, plan_req));
            points++;
            scenario_points++;
          end
        end
        $display("link_sweep: %s then %s, %0d points, %0d failed, ack_sync fell %0d to %0d hclk edges after req",
                 kind_name(first), kind_name(second), scenario_points, failed_points - scenario_failed, gap_least,
                 gap_most);
      end
    end

    if (failures == 0) begin
      $display("link_sweep: %0d points, %0d handshakes, all passed", points, handshakes);
    end else begin
      $display("link_sweep: %0d points, %0d handshakes, %0d points failed", points, handshakes, failed_points);
      $fatal(1, "check failed in link_sweep: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
