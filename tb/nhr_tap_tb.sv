`timescale 1ns/1ps

module nhr_tap_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real TCK_PERIOD_NS = 40.0;
  localparam int STATUS_BITS = 120;
  localparam bit [3:0] BIST_CTRL = 4'b0010;
  localparam bit [3:0] BIST_STATUS = 4'b0011;

  // capture edges from one before the end or start of a run to eight after it
  localparam int FIRST_POSITION = -1;
  localparam int LAST_POSITION = 8;
  localparam int IDLE_STEPS = 12;

  // a capture this many tck edges after the last change shows it
  localparam int SETTLED_EDGES = 8;

  logic clk = 0;
  logic rst_n = 0;
  logic tck = 0;
  bit   tck_run = 1;
  logic trst_n = 0;
  logic tap_tms = 1;
  logic tap_tdi = 0;
  wire  tap_tdo;

  logic        start_axi = 0;
  logic        abort_axi = 0;
  logic [15:0] inject = '0;

  wire          request_toggle;
  wire          request_start;
  wire          request_abort;
  logic         core_request_toggle = 0;
  logic         core_request_start = 0;
  logic         core_request_abort = 0;
  wire          report_taken;
  wire          report_toggle;
  wire          report_done;
  wire          report_pass;
  wire [12:0]   report_fail;
  wire [103:0]  report_first_addr;
  wire          running;
  wire          done;
  wire          pass;
  wire [7:0]    runs;
  wire [12:0]   fail;
  wire [103:0]  first_addr;

  wire          bist_ce256;
  wire          bist_ce64;
  wire          bist_we;
  wire [7:0]    bist_addr;
  wire [255:0]  bist_wdata;
  logic [255:0] read_word;
  logic [255:0] read_word64;
  wire          hold_request;
  wire          tracker_disable;
  wire          bist_active;

  // the request wires reach the core after delays that a test sets, each within one clk period
  real toggle_delay_ns = 0.0;
  real bits_delay_ns = 0.0;

  always @(request_toggle) begin
    core_request_toggle <= #(toggle_delay_ns) request_toggle;
  end

  always @(request_start or request_abort) begin
    core_request_start <= #(bits_delay_ns) request_start;
    core_request_abort <= #(bits_delay_ns) request_abort;
  end

  nhr_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .request_toggle(request_toggle),
    .request_start(request_start),
    .request_abort(request_abort),
    .running(running),
    .report_toggle(report_toggle),
    .report_done(report_done),
    .report_pass(report_pass),
    .report_fail(report_fail),
    .report_first_addr(report_first_addr),
    .report_taken(report_taken)
  );

  nhr_mbist u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .start_axi(start_axi),
    .abort_axi(abort_axi),
    .axi_rst_n(1'b1),
    .tap_request_toggle(core_request_toggle),
    .tap_request_start(core_request_start),
    .tap_request_abort(core_request_abort),
    .tap_report_taken(report_taken),
    .trst_n(trst_n),
    .tracker_idle(1'b1),
    .inject(inject),
    .test_enable(1'b0),
    .hold_request(hold_request),
    .tracker_disable(tracker_disable),
    .bist_active(bist_active),
    .bist_ce256(bist_ce256),
    .bist_ce64(bist_ce64),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .rdata128({6{read_word[127:0]}}),
    .rdata32(read_word[31:0]),
    .rdata256({6{read_word64}}),
    .running(running),
    .done(done),
    .pass(pass),
    .runs(runs),
    .fail(fail),
    .first_addr(first_addr),
    .report_toggle(report_toggle),
    .report_done(report_done),
    .report_pass(report_pass),
    .report_fail(report_fail),
    .report_first_addr(report_first_addr)
  );

  // every macro sees the same commands, so one array stands for the 256-row macros and one for the 64-row ones
  logic [255:0] rows256 [0:255];
  logic [255:0] rows64 [0:63];

  always @(posedge clk) begin
    if (bist_ce256) begin
      if (bist_we) begin
        rows256[bist_addr] <= bist_wdata;
      end
      read_word <= rows256[bist_addr];
    end
    if (bist_ce64) begin
      if (bist_we) begin
        rows64[bist_addr[5:0]] <= bist_wdata;
      end
      read_word64 <= rows64[bist_addr[5:0]];
    end
  end

  initial begin
    forever begin
      #(CLK_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // tck stops low while tck_run is clear
  initial begin
    #(TCK_PERIOD_NS / 4.0);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = tck_run ? ~tck : 1'b0;
    end
  end

  int errors = 0;
  int captures = 0;
  int captures_done = 0;

  function void fail_check(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR [%0.1f ns] %s", $realtime, message);
    end
  endfunction

  // results of the last run that the core completed, as it registers them
  typedef struct packed {
    bit           pass;
    bit [12:0]    fail;
    bit [103:0]   rows;
  } results_t;

  results_t completed;
  bit completed_valid = 0;
  realtime last_change = 0;
  int runs_started = 0;
  logic done_previous = 0;

  always @(posedge clk) begin
    done_previous <= done;
    if (done && !done_previous) begin
      completed <= {pass, fail, first_addr};
      completed_valid <= 1;
    end
    if (done != done_previous) begin
      last_change <= $realtime;
    end
  end

  always @(posedge running) begin
    runs_started++;
  end

  // RTL simulation shows no metastability, so the protocol that keeps the TAP's loads clean is checked
  // inside: the results change only with a new report toggle, and when the TAP loads a word the core's
  // toggle still equals the one in the TAP's synchronizer, so no newer word has been written.
  bit [117:0] report_results_before;
  bit report_toggle_before;
  int report_loads = 0;

  always @(negedge clk) begin
    if (!$isunknown({report_pass, report_fail, report_first_addr, report_toggle})) begin
      if ({report_pass, report_fail, report_first_addr} != report_results_before && report_toggle == report_toggle_before) begin
        fail_check("report results changed without a new report toggle");
      end
    end
    report_results_before = {report_pass, report_fail, report_first_addr};
    report_toggle_before = report_toggle;
  end

  bit load_due;
  bit [118:0] copy_before;

  always @(posedge tck) begin
    load_due = u_tap.report_toggle_sync === !report_taken;
    copy_before = {u_tap.done_copy, u_tap.pass_copy, u_tap.fail_copy, u_tap.first_addr_copy};
    if (load_due) begin
      report_loads++;
      if (report_toggle !== u_tap.report_toggle_sync) begin
        fail_check("the TAP loads a report word while a newer one is written");
      end
    end
  end

  always @(negedge tck) begin
    if (!load_due && !$isunknown(copy_before) &&
        {u_tap.done_copy, u_tap.pass_copy, u_tap.fail_copy, u_tap.first_addr_copy} !== copy_before) begin
      fail_check("the TAP's copy changed without a new report toggle");
    end
  end

  // The core reads the start and abort bits without a synchronizer in the cycle in which request_tap is set,
  // so the bench fails any edge of them within one clk period before an edge that samples request_tap high.
  // request_tap is taken at the falling edge, because it changes only after rising edges.
  realtime request_bits_changed = 0;
  bit [1:0] request_bits_edge;
  bit request_read;
  int request_reads = 0;
  string request_case = "TAP request";

  // An always block with a plain sensitivity list is combinational logic to Verilator, and one that only
  // stored the time never updated it, so a process that waits on the bits keeps the time instead.
  initial begin
    forever begin
      @(core_request_start or core_request_abort);
      request_bits_changed = $realtime;
    end
  end

  always @(negedge clk) begin
    request_read = u_mbist.request_tap === 1'b1;
  end

  always @(posedge clk) begin
    if (request_read) begin
      request_reads++;
      if ({core_request_abort, core_request_start} !== request_bits_edge) begin
        fail_check($sformatf("%s: request bits %b at a clk edge that reads them, %b at the edge before", request_case,
                             {core_request_abort, core_request_start}, request_bits_edge));
      end
      if ($realtime - request_bits_changed < CLK_PERIOD_NS) begin
        fail_check($sformatf("%s: request bits changed %0.3f ns before a clk edge that reads them", request_case,
                             $realtime - request_bits_changed));
      end
    end
    request_bits_edge = {core_request_abort, core_request_start};
  end

  // run control consistency
  always @(negedge clk) begin
    if (!$isunknown({u_mbist.state, running, done, pass})) begin
      if (running != (u_mbist.state != 2'd0) || (running && done) || (pass && !done)) begin
        fail_check($sformatf("run control state %0d running %0d done %0d pass %0d", u_mbist.state, running, done,
                             pass));
      end
    end
  end

  // clk edges, run ends and tracker disables
  int clk_edges = 0;
  int run_end_edge = 0;
  int tracker_disables = 0;
  bit running_before = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(negedge clk) begin
    if (running_before && !running) begin
      run_end_edge = clk_edges;
    end
    if (tracker_disable) begin
      tracker_disables++;
    end
    running_before = running;
  end

  function results_t failing_run(int macro, bit [7:0] row);
    results_t r;
    r = '0;
    r.fail = 13'd1 << macro;
    r.rows = 104'(row) << (8 * macro);
    return r;
  endfunction

  // TAP steps: tms and tdi change on the falling edge, tdo is taken at the rising edge
  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_steps(int count, bit tms);
    bit unused;
    repeat (count) tap_step(tms, 1'b0, unused);
  endtask

  task automatic load_instruction(bit [3:0] instruction);
    bit [3:0] captured;
    bit tdo;
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b1);
    tap_steps(2, 1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], tdo);
      captured[i] = tdo;
    end
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
    if (captured != 4'b0101) begin
      fail_check($sformatf("Capture-IR gave %b, expected 0101", captured));
    end
  endtask

  // From Run-Test/Idle the capture edge is step `idle + 3`, and the TAP ends in Run-Test/Idle.
  task automatic capture_status(int idle, output bit [STATUS_BITS-1:0] status, output realtime captured_at);
    bit tdo;
    tap_steps(idle, 1'b0);
    tap_steps(1, 1'b1);
    tap_steps(2, 1'b0);
    captured_at = $realtime - TCK_PERIOD_NS;
    for (int i = 0; i < STATUS_BITS; i++) begin
      tap_step(i == STATUS_BITS - 1, 1'b0, tdo);
      status[i] = tdo;
    end
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
  endtask

  // Update-DR of BIST_CTRL with `command`; the request toggles on the edge that leaves Update-DR
  task automatic tap_command(bit [1:0] command);
    bit tdo;
    tap_steps(1, 1'b1);
    tap_steps(2, 1'b0);
    tap_step(1'b0, command[0], tdo);
    tap_step(1'b1, command[1], tdo);
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
  endtask

  // A capture that shows done shows the last completed run, and one taken SETTLED_EDGES after the last
  // change of done shows the core's state.
  function void check_capture(string what, bit [STATUS_BITS-1:0] status, realtime captured_at);
    results_t shown;
    bit [12:0] flags;
    bit [103:0] rows;
    bit settled;
    captures++;
    for (int k = 0; k < 13; k++) begin
      flags[k] = status[3 + 9 * k];
      for (int b = 0; b < 8; b++) begin
        rows[8 * k + b] = status[4 + 9 * k + b];
      end
    end
    shown = {status[2], flags, rows};
    settled = captured_at - last_change > SETTLED_EDGES * TCK_PERIOD_NS;
    if (settled && status[1] != done) begin
      fail_check($sformatf("%s: done %0d in a capture %0.1f ns after the last change, the core has %0d", what, status[1],
                           captured_at - last_change, done));
    end
    if (!status[1]) begin
      if (shown.fail != '0 || shown.rows != '0 || shown.pass) begin
        fail_check($sformatf("%s: done clear but pass %0d fail %h rows %h", what, shown.pass, shown.fail, shown.rows));
      end
      return;
    end
    captures_done++;
    if (!completed_valid) begin
      fail_check($sformatf("%s: done before any run completed", what));
    end else if (shown != completed) begin
      fail_check($sformatf("%s: done with pass %0d fail %h rows %h, the completed run had pass %0d fail %h rows %h",
                           what, shown.pass, shown.fail, shown.rows, completed.pass, completed.fail, completed.rows));
    end
  endfunction

  task automatic axi_pulse(bit start, bit abort);
    @(negedge clk);
    start_axi = start;
    abort_axi = abort;
    @(negedge clk);
    start_axi = 0;
    abort_axi = 0;
  endtask

  task automatic wait_running(string what);
    repeat (100) begin
      @(negedge clk);
      if (running) begin
        return;
      end
    end
    fail_check($sformatf("%s: the run did not start", what));
  endtask

  task automatic wait_done(string what);
    realtime began;
    began = $realtime;
    @(negedge clk);
    while (!(done && !running)) begin
      @(negedge clk);
      if ($realtime - began > 20000.0) begin
        fail_check($sformatf("%s: no done after 20 us", what));
        break;
      end
    end
  endtask

  task automatic core_reset(real offset_ns);
    @(negedge clk);
    #(offset_ns);
    rst_n = 0;
    repeat (8) @(posedge clk);
    #(0.2);
    rst_n = 1;
  endtask

  // A run over AXI4-Lite that starts `delay_ns` after a tck edge and ends between `position` and
  // `position` + 1 tck periods before a capture edge. The start-to-done time of the first run sets the schedule.
  realtime run_length = 0;

  task automatic timed_run(string what, bit [15:0] inject_fields, int position, real delay_ns);
    bit [STATUS_BITS-1:0] status;
    realtime captured_at;
    int idle;
    inject = inject_fields;
    @(posedge tck);
    idle = int'($floor((run_length + delay_ns) / TCK_PERIOD_NS)) + position - 2;
    fork
      begin
        #(delay_ns);
        @(negedge clk);
        start_axi = 1;
        @(negedge clk);
        start_axi = 0;
      end
      capture_status(idle, status, captured_at);
    join
    wait_done(what);
    check_capture($sformatf("%s, capture %0d edges after the end, start %0.1f ns after an edge", what, position, delay_ns),
                  status, captured_at);
    // the copy follows within four tck periods and two clk cycles, so a capture five periods on shows the run
    if (position >= 5 && !status[1]) begin
      fail_check($sformatf("%s: done clear in a capture %0d tck periods after the end", what, position));
    end
  endtask

  // a start or core reset `position` tck edges before a capture edge, after a completed run
  task automatic timed_clear(string what, bit reset, int position, real offset_ns);
    bit [STATUS_BITS-1:0] status;
    realtime captured_at;
    realtime event_at;
    @(posedge tck);
    event_at = $realtime + (IDLE_STEPS + 3 - position) * TCK_PERIOD_NS + offset_ns;
    fork
      begin
        #(event_at - $realtime - CLK_PERIOD_NS);
        if (reset) begin
          core_reset(0.0);
        end else begin
          axi_pulse(1, 0);
        end
      end
      capture_status(IDLE_STEPS, status, captured_at);
    join
    check_capture($sformatf("%s, capture %0d edges after it, offset %0.2f ns", what, position, offset_ns), status,
                  captured_at);
    if (!reset) begin
      wait_done(what);
    end
  endtask

  // Update-DR of BIST_CTRL with start and abort, the toggle and the bits reaching the core on different clk edges
  task automatic start_and_abort(string what, real toggle_ns, real bits_ns);
    int runs_before;
    bit [STATUS_BITS-1:0] status;
    realtime captured_at;
    results_t kept;
    kept = completed;
    runs_before = runs_started;
    toggle_delay_ns = toggle_ns;
    bits_delay_ns = bits_ns;
    tap_command(2'b11);
    repeat (40) @(posedge clk);
    if (runs_started != runs_before || running) begin
      fail_check($sformatf("%s: a run started", what));
    end
    if (!done || {pass, fail, first_addr} != kept) begin
      fail_check($sformatf("%s: done %0d and the results changed", what, done));
    end
    if (tracker_disable || hold_request) begin
      fail_check($sformatf("%s: the tracker is held or disabled", what));
    end
    wait_done(what);
    toggle_delay_ns = 0.0;
    bits_delay_ns = 0.0;
    load_instruction(BIST_STATUS);
    capture_status(2, status, captured_at);
    check_capture(what, status, captured_at);
    load_instruction(BIST_CTRL);
  endtask

  // trst_n falls after the Update-DR edge (edge 0) or after one of the next clk edges
  localparam int TRST_EDGES = 8;
  localparam int TRST_OFFSETS = 5;
  localparam int TRST_MACRO = 4;
  localparam int TRST_ROW = 93;

  int trst_starts = 0;
  int trst_starts_taken = 0;
  int trst_aborts = 0;
  int trst_aborts_taken = 0;

  function real trst_offset(int k);
    return 0.02 + k * (CLK_PERIOD_NS - 0.04) / (TRST_OFFSETS - 1);
  endfunction

  function string trst_name(string request, int edge_index, real offset_ns);
    return $sformatf("TAP %s, trst_n %0.3f ns after %s", request, offset_ns,
                     edge_index == 0 ? "the Update-DR edge" : $sformatf("clk edge %0d", edge_index));
  endfunction

  task automatic trst_fall(int edge_index, real offset_ns, output int fall_edge);
    repeat (edge_index) @(posedge clk);
    #(offset_ns);
    trst_n = 0;
    fall_edge = clk_edges;
    repeat (20) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic trst_release();
    @(negedge tck);
    trst_n = 1;
    tap_steps(1, 1'b0);
    load_instruction(BIST_CTRL);
  endtask

  // a TAP start after a failing run, which trst_n either keeps out or ends
  task automatic trst_start(int edge_index, real offset_ns);
    string what;
    results_t kept;
    int started_before;
    int disables_before;
    int completed_before;
    int fall_edge;
    what = trst_name("start", edge_index, offset_ns);
    request_case = what;
    kept = {pass, fail, first_addr};
    if (!done || running || kept != failing_run(TRST_MACRO, 8'(TRST_ROW))) begin
      fail_check($sformatf("%s: done %0d running %0d before the start, not the failing run", what, done, running));
    end
    started_before = runs_started;
    completed_before = runs;
    trst_starts++;
    tap_command(2'b01);
    disables_before = tracker_disables;
    trst_fall(edge_index, offset_ns, fall_edge);

    if (running || hold_request || bist_active || runs != completed_before) begin
      fail_check($sformatf("%s: running %0d hold %0d active %0d, run count %0d after %0d", what, running,
                           hold_request, bist_active, runs, completed_before));
    end
    if (runs_started == started_before) begin
      if (!done || {pass, fail, first_addr} != kept) begin
        fail_check($sformatf("%s: no run, but done %0d pass %0d fail %h rows %h", what, done, pass, fail, first_addr));
      end
      if (tracker_disables != disables_before || u_mbist.owner_tap) begin
        fail_check($sformatf("%s: no run, but %0d tracker disables and owner_tap %0d", what,
                             tracker_disables - disables_before, u_mbist.owner_tap));
      end
    end else begin
      trst_starts_taken++;
      if (runs_started - started_before != 1 || !u_mbist.owner_tap) begin
        fail_check($sformatf("%s: %0d runs started, owner_tap %0d", what, runs_started - started_before,
                             u_mbist.owner_tap));
      end
      if (done || pass || fail != '0 || first_addr != '0) begin
        fail_check($sformatf("%s: run taken, but done %0d pass %0d fail %h rows %h", what, done, pass, fail,
                             first_addr));
      end
      if (tracker_disables - disables_before != 1) begin
        fail_check($sformatf("%s: run taken, but %0d tracker disables", what, tracker_disables - disables_before));
      end
      if (run_end_edge - fall_edge < 3 || run_end_edge - fall_edge > 4) begin
        fail_check($sformatf("%s: the run ended %0d clk edges after trst_n fell", what, run_end_edge - fall_edge));
      end
    end

    trst_release();
    if (!done) begin
      axi_pulse(1, 0);
      wait_done(what);
    end
    request_case = "TAP request";
  endtask

  // a TAP abort of a failing run started over AXI4-Lite, which trst_n either keeps out or lets through
  task automatic trst_abort(int edge_index, real offset_ns);
    string what;
    int disables_before;
    int completed_before;
    int update_edge;
    int fall_edge;
    what = trst_name("abort", edge_index, offset_ns);
    request_case = what;
    completed_before = runs;
    axi_pulse(1, 0);
    wait_running(what);
    trst_aborts++;
    tap_command(2'b10);
    update_edge = clk_edges;
    disables_before = tracker_disables;
    trst_fall(edge_index, offset_ns, fall_edge);

    if (u_mbist.owner_tap) begin
      fail_check($sformatf("%s: owner_tap set on a run started over AXI4-Lite", what));
    end
    if (running) begin
      if (tracker_disables != disables_before) begin
        fail_check($sformatf("%s: run kept, but %0d tracker disables", what, tracker_disables - disables_before));
      end
    end else begin
      trst_aborts_taken++;
      if (done || pass || runs != completed_before || hold_request || bist_active) begin
        fail_check($sformatf("%s: run aborted, but done %0d pass %0d run count %0d after %0d hold %0d active %0d",
                             what, done, pass, runs, completed_before, hold_request, bist_active));
      end
      if (tracker_disables - disables_before != 1) begin
        fail_check($sformatf("%s: run aborted, but %0d tracker disables", what, tracker_disables - disables_before));
      end
      if (run_end_edge - update_edge < 4 || run_end_edge - update_edge > 5) begin
        fail_check($sformatf("%s: the run ended %0d clk edges after the Update-DR edge", what,
                             run_end_edge - update_edge));
      end
    end

    trst_release();
    if (running) begin
      wait_done(what);
      if (runs != completed_before + 1 || {pass, fail, first_addr} != failing_run(TRST_MACRO, 8'(TRST_ROW))) begin
        fail_check($sformatf("%s: run kept, but it ended with run count %0d after %0d, pass %0d fail %h rows %h",
                             what, runs, completed_before, pass, fail, first_addr));
      end
    end
    request_case = "TAP request";
  endtask

  initial begin
    bit [STATUS_BITS-1:0] status;
    realtime captured_at;
    realtime began;

    #(TCK_PERIOD_NS);
    trst_n = 1;
    repeat (10) @(posedge clk);
    rst_n = 1;
    tap_steps(1, 1'b0);
    load_instruction(BIST_STATUS);

    // first run, timed from the start pulse to done
    @(negedge clk);
    start_axi = 1;
    began = $realtime;
    @(negedge clk);
    start_axi = 0;
    @(posedge done);
    run_length = $realtime - began;
    wait_done("first run");
    $display("tap: a run takes %0.1f ns from the start pulse to done", run_length);
    capture_status(SETTLED_EDGES, status, captured_at);
    check_capture("first run", status, captured_at);
    if (status[2:0] != 3'b110) begin
      fail_check($sformatf("first run: status %b, expected a pass", status[2:0]));
    end

    // ends of passing and failing runs around the capture edge, at several tck phases
    for (int position = FIRST_POSITION; position <= LAST_POSITION; position++) begin
      for (int step = 0; step < 4; step++) begin
        timed_run("end of a passing run", 16'h0, position, 10.0 * step + 0.3);
        timed_run("end of a failing run", 16'h4 | 16'(3 << 4) | 16'(17 << 8), position, 10.0 * step + 5.3);
      end
      timed_run("end of a failing run", 16'h4 | 16'(12 << 4) | 16'(255 << 8), position, 0.6 * (position + 1));
    end

    // a start or core reset after a completed run, around the capture edge
    for (int position = FIRST_POSITION; position <= LAST_POSITION; position++) begin
      inject = 16'h4 | 16'(7 << 4) | 16'(42 << 8);
      timed_clear("start after a failing run", 0, position, 0.0);
      timed_clear("core reset after a failing run", 1, position, 0.3);
      inject = '0;
      axi_pulse(1, 0);
      wait_done("passing run");
      timed_clear("core reset after a passing run", 1, position, 0.0);
    end

    // runs that start and end while tck is stopped in Run-Test/Idle
    inject = 16'h4 | 16'(2 << 4) | 16'(17 << 8);
    axi_pulse(1, 0);
    wait_done("before tck stops");
    capture_status(SETTLED_EDGES, status, captured_at);
    check_capture("before tck stops", status, captured_at);
    tck_run = 0;
    inject = 16'h4 | 16'(9 << 4) | 16'(5 << 8);
    axi_pulse(1, 0);
    wait_done("run with tck stopped");
    tck_run = 1;
    capture_status(SETTLED_EDGES, status, captured_at);
    check_capture("run with tck stopped", status, captured_at);
    if (status[3 + 9 * 9 +: 9] != {8'd5, 1'b1} || status[3 + 9 * 2 +: 9] != 9'd0) begin
      fail_check($sformatf("run with tck stopped: macro 9 %h, macro 2 %h", status[3 + 9 * 9 +: 9], status[3 + 9 * 2 +: 9]));
    end

    // the same, started from the TAP just before tck stops, and with two runs while it is stopped
    load_instruction(BIST_CTRL);
    inject = 16'h4 | 16'(0 << 4) | 16'(200 << 8);
    tap_command(2'b01);
    tck_run = 0;
    wait_running("TAP run with tck stopped");
    wait_done("TAP run with tck stopped");
    inject = '0;
    axi_pulse(1, 0);
    wait_done("second run with tck stopped");
    tck_run = 1;
    load_instruction(BIST_STATUS);
    capture_status(0, status, captured_at);
    check_capture("two runs with tck stopped", status, captured_at);
    if (status[2:0] != 3'b110) begin
      fail_check($sformatf("two runs with tck stopped: status %b, expected a pass", status[2:0]));
    end

    // start and abort in one Update-DR, arriving on different clk edges in both orders
    load_instruction(BIST_CTRL);
    for (int phase = 0; phase < 8; phase++) begin
      start_and_abort($sformatf("start and abort, toggle first, phase %0d", phase), 0.0, 1.1);
      start_and_abort($sformatf("start and abort, bits first, phase %0d", phase), 1.1, 0.0);
      repeat (phase + 1) @(posedge clk);
      #(0.15 * phase);
    end
    tap_command(2'b01);
    wait_running("TAP start after the start and abort tests");
    wait_done("TAP start after the start and abort tests");

    // trst_n on the way of a TAP start and of a TAP abort
    inject = 16'h4 | 16'(TRST_MACRO << 4) | 16'(TRST_ROW << 8);
    axi_pulse(1, 0);
    wait_done("failing run before the trst_n cases");
    for (int edge_index = 0; edge_index < TRST_EDGES; edge_index++) begin
      for (int k = 0; k < TRST_OFFSETS; k++) begin
        trst_start(edge_index, trst_offset(k));
      end
    end
    for (int edge_index = 0; edge_index < TRST_EDGES; edge_index++) begin
      for (int k = 0; k < TRST_OFFSETS; k++) begin
        trst_abort(edge_index, trst_offset(k));
      end
    end
    inject = '0;

    $display("tap: %0d captures, %0d of them with done, %0d report words loaded", captures, captures_done, report_loads);
    if (captures_done == 0 || captures_done == captures) begin
      fail_check("the captures did not see both done and not done");
    end
    $display("tap: %0d request reads, trst_n met %0d TAP starts with %0d taken and %0d TAP aborts with %0d taken",
             request_reads, trst_starts, trst_starts_taken, trst_aborts, trst_aborts_taken);
    if (trst_starts_taken == 0 || trst_starts_taken == trst_starts || trst_aborts_taken == 0 ||
        trst_aborts_taken == trst_aborts) begin
      fail_check("the trst_n cases did not see both a request taken and one kept out");
    end
    if (errors == 0) begin
      $display("TAP PASS");
    end else begin
      $display("%0d errors", errors);
      $display("TAP FAIL");
    end
    $finish;
  end

  initial begin
    #(20000000.0);
    $display("ERROR watchdog");
    $display("TAP FAIL");
    $finish;
  end

endmodule
