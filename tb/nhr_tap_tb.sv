`timescale 1ns/1ps

module nhr_tap_tb;

  localparam real TCK_PERIOD_NS = 40.0;
  localparam real SKEW_NS = 0.1;
  localparam int STATUS_BITS = 120;
  localparam bit [3:0] BIST_STATUS = 4'b0011;

  // capture edges from one before the arrival edge to four after it
  localparam int FIRST_POSITION = -1;
  localparam int LAST_POSITION = 4;
  localparam int IDLE_STEPS = 6;

  logic         tck = 0;
  logic         trst_n = 1;
  logic         tap_tms = 1;
  logic         tap_tdi = 0;
  wire          tap_tdo;
  wire          start_toggle;
  wire          abort_toggle;
  logic         running = 0;
  logic         done = 0;
  logic         pass = 0;
  logic [12:0]  fail = '0;
  logic [103:0] first_addr = '0;

  nhr_tap dut (
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .start_toggle(start_toggle),
    .abort_toggle(abort_toggle),
    .running(running),
    .done(done),
    .pass(pass),
    .fail(fail),
    .first_addr(first_addr)
  );

  initial begin
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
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

  // results of a run as the core registers hold them
  typedef struct packed {
    bit           pass;
    bit [12:0]    fail;
    bit [103:0]   rows;
  } results_t;

  localparam results_t CLEARED = '0;

  results_t completed;
  bit completed_valid = 0;

  function results_t passing_run();
    results_t r;
    r = CLEARED;
    r.pass = 1'b1;
    return r;
  endfunction

  function results_t failing_run(int macro, bit [7:0] row);
    results_t r;
    r = CLEARED;
    r.fail = 13'd1 << macro;
    r.rows = 104'(row) << (8 * macro);
    return r;
  endfunction

  function void drive_results(results_t r);
    pass = r.pass;
    fail = r.fail;
    first_addr = r.rows;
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

  // From Run-Test/Idle the capture edge is step IDLE_STEPS + 3, and the TAP ends in Run-Test/Idle.
  task automatic capture_status(output bit [STATUS_BITS-1:0] status);
    bit tdo;
    tap_steps(IDLE_STEPS, 1'b0);
    tap_steps(1, 1'b1);
    tap_steps(2, 1'b0);
    for (int i = 0; i < STATUS_BITS; i++) begin
      tap_step(i == STATUS_BITS - 1, 1'b0, tdo);
      status[i] = tdo;
    end
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
  endtask

  // judge one capture against the last run that the core completed
  function void check_capture(string what, bit [STATUS_BITS-1:0] status);
    results_t shown;
    bit [12:0] flags;
    bit [103:0] rows;
    captures++;
    for (int k = 0; k < 13; k++) begin
      flags[k] = status[3 + 9 * k];
      for (int b = 0; b < 8; b++) begin
        rows[8 * k + b] = status[4 + 9 * k + b];
      end
    end
    shown = {status[2], flags, rows};
    if (!status[1]) begin
      if (shown.fail != '0 || shown.rows != '0) begin
        fail_check($sformatf("%s: done clear but fail %h rows %h", what, shown.fail, shown.rows));
      end
      return;
    end
    captures_done++;
    if (shown.pass != (shown.fail == '0)) begin
      fail_check($sformatf("%s: done with pass %0d and fail flags %h", what, shown.pass, shown.fail));
    end
    if (!completed_valid) begin
      fail_check($sformatf("%s: done before any run completed", what));
    end else if (shown != completed) begin
      fail_check($sformatf("%s: done with pass %0d fail %h rows %h, the completed run had pass %0d fail %h rows %h",
                           what, shown.pass, shown.fail, shown.rows, completed.pass, completed.fail, completed.rows));
    end
  endfunction

  // clk-domain states, each held long enough for the synchronizer and the copy to settle
  task automatic settle();
    tap_steps(6, 1'b0);
  endtask

  task automatic core_reset_state();
    running = 0;
    done = 0;
    drive_results(CLEARED);
    settle();
  endtask

  task automatic run_in_progress(results_t partial);
    core_reset_state();
    running = 1;
    drive_results(partial);
    settle();
  endtask

  task automatic run_finished(results_t r);
    run_in_progress(CLEARED);
    running = 0;
    done = 1;
    drive_results(r);
    completed = r;
    completed_valid = 1;
    settle();
  endtask

  typedef enum int {
    PASSING_END,
    FAILING_END,
    START_AFTER_FAIL,
    START_AFTER_PASS,
    RESET_AFTER_FAIL,
    RESET_AFTER_PASS
  } scenario_t;

  // Changes around the rising edge `arrival` steps into the trial. At the end of a run done lands SKEW_NS
  // before that edge and the results land with it or, with after_edge, SKEW_NS after the edge. A start
  // or core reset changes everything at once, before the edge or after it.
  task automatic arrive(scenario_t scenario, int arrival, bit after_edge);
    results_t final_results;
    repeat (arrival - 1) @(posedge tck);
    #(TCK_PERIOD_NS - SKEW_NS);
    case (scenario)
      PASSING_END, FAILING_END: begin
        final_results = (scenario == PASSING_END) ? passing_run() : failing_run(3, 8'd17) | failing_run(12, 8'd255);
        running = 0;
        done = 1;
        if (after_edge) begin
          #(2 * SKEW_NS);
        end
        drive_results(final_results);
        completed = final_results;
        completed_valid = 1;
      end
      START_AFTER_FAIL, START_AFTER_PASS: begin
        if (after_edge) begin
          #(2 * SKEW_NS);
        end
        running = 1;
        done = 0;
        drive_results(CLEARED);
      end
      default: begin
        if (after_edge) begin
          #(2 * SKEW_NS);
        end
        running = 0;
        done = 0;
        drive_results(CLEARED);
      end
    endcase
  endtask

  function string scenario_text(scenario_t scenario);
    case (scenario)
      PASSING_END: return "end of a passing run";
      FAILING_END: return "end of a failing run";
      START_AFTER_FAIL: return "start after a failing run";
      START_AFTER_PASS: return "start after a passing run";
      RESET_AFTER_FAIL: return "core reset after a failing run";
      default: return "core reset after a passing run";
    endcase
  endfunction

  task automatic trial(scenario_t scenario, int position, bit after_edge);
    bit [STATUS_BITS-1:0] status;
    int arrival;
    string what;
    what = $sformatf("%s, capture at edge %0d from the arrival", scenario_text(scenario), position);
    if (after_edge && scenario <= FAILING_END) begin
      what = {what, ", results after the edge"};
    end else if (after_edge) begin
      what = {what, ", after the edge"};
    end
    case (scenario)
      PASSING_END: run_in_progress(CLEARED);
      FAILING_END: run_in_progress(failing_run(3, 8'd17));
      START_AFTER_FAIL, RESET_AFTER_FAIL: run_finished(failing_run(7, 8'd42));
      default: run_finished(passing_run());
    endcase
    arrival = IDLE_STEPS + 3 - position;
    fork
      arrive(scenario, arrival, after_edge);
      capture_status(status);
    join
    check_capture(what, status);
  endtask

  initial begin
    bit [STATUS_BITS-1:0] status;
    #(TCK_PERIOD_NS / 4.0);
    trst_n = 0;
    #(TCK_PERIOD_NS);
    trst_n = 1;
    tap_steps(1, 1'b0);
    load_instruction(BIST_STATUS);

    // end of a passing run, done before the edge and pass after it
    for (int position = FIRST_POSITION; position <= LAST_POSITION; position++) begin
      trial(PASSING_END, position, 1'b1);
      trial(PASSING_END, position, 1'b0);
    end

    // end of a failing run, done before the edge and the last failing macro after it
    for (int position = FIRST_POSITION; position <= LAST_POSITION; position++) begin
      trial(FAILING_END, position, 1'b1);
    end

    // a start or core reset clears done and the results in one edge, just before or just after a tck edge
    for (int scenario = START_AFTER_FAIL; scenario <= RESET_AFTER_PASS; scenario++) begin
      for (int position = FIRST_POSITION; position <= LAST_POSITION; position++) begin
        trial(scenario_t'(scenario), position, 1'b0);
        trial(scenario_t'(scenario), position, 1'b1);
      end
    end

    // a settled run reads back whole
    run_finished(failing_run(0, 8'd200) | failing_run(9, 8'd63));
    capture_status(status);
    check_capture("settled failing run", status);
    if (status[1:0] != 2'b10 || status[3 + 9 * 0 +: 9] != {8'd200, 1'b1} || status[3 + 9 * 9 +: 9] != {8'd63, 1'b1}) begin
      fail_check($sformatf("settled failing run: status %h", status));
    end

    $display("tap: %0d captures, %0d of them with done", captures, captures_done);
    if (captures_done == 0 || captures_done == captures) begin
      fail_check("the captures did not see both done and not done");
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
    #(2000000.0);
    $display("ERROR watchdog");
    $display("TAP FAIL");
    $finish;
  end

endmodule
