`timescale 1ns/1ps

module nhr_tb;
  import nhr_model_pkg::*;

  // top ports
  logic        clk = 0;
  logic        rst_n = 0;
  logic        evt_valid = 0;
  logic [71:0] evt_data = '0;
  wire         evt_ready;
  wire         swp_valid;
  wire  [47:0] swp_data;
  logic        swp_ready = 0;
  logic        aclk = 0;
  logic        aresetn = 0;
  logic        axi_awvalid = 0;
  wire         axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 0;
  wire         axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  wire         axi_bvalid;
  logic        axi_bready = 0;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid = 0;
  wire         axi_arready;
  logic [11:0] axi_araddr = '0;
  wire         axi_rvalid;
  logic        axi_rready = 0;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  logic        tck = 0;
  logic        trst_n = 1;
  logic        tap_tms = 1;
  logic        tap_tdi = 0;
  wire         tap_tdo;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  nhr dut (
    .clk(clk),
    .rst_n(rst_n),
    .evt_valid(evt_valid),
    .evt_data(evt_data),
    .evt_ready(evt_ready),
    .swp_valid(swp_valid),
    .swp_data(swp_data),
    .swp_ready(swp_ready),
    .aclk(aclk),
    .aresetn(aresetn),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .tck(tck),
    .trst_n(trst_n),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_WALK = 12'h00C;
  localparam bit [11:0] REG_UNRES_LIST = 12'h010;
  localparam bit [11:0] REG_SKIPPED_ROUTE = 12'h014;
  localparam bit [11:0] REG_EVT_ACCEPTED = 12'h020;
  localparam bit [11:0] REG_EVT_REFUSED = 12'h024;
  localparam bit [11:0] REG_SWAPS = 12'h028;
  localparam bit [11:0] REG_MARKS_SUPPRESSED = 12'h02C;
  localparam bit [11:0] REG_LIST_ERRORS = 12'h030;
  localparam bit [11:0] REG_DEPTH_SKIPS = 12'h034;
  localparam bit [11:0] REG_DEQUEUED = 12'h038;
  localparam bit [11:0] REG_BIST_CTRL = 12'h040;
  localparam bit [11:0] REG_BIST_STATUS = 12'h044;
  localparam bit [11:0] REG_BIST_RESULT = 12'h080;
  localparam bit [11:0] REG_WIN_DATA = 12'h100;
  localparam bit [11:0] REG_WIN_CMD = 12'h120;

  localparam bit [31:0] ID_VALUE = 32'h4E485201;
  localparam bit [31:0] IDCODE_VALUE = 32'h1D4E5001;

  localparam bit [31:0] CTRL_ENABLE = 32'h1;
  localparam bit [31:0] CTRL_HOLD = 32'h2;
  localparam bit [31:0] CTRL_RESYNC = 32'h4;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_LOST = -1;

  // run settings
  string test_name;
  int unsigned seed;
  real period_ns;
  real sample_delay;
  longint cycle = 0;
  int errors = 0;
  nhr_model model;

  // failure reporting

  function void fail(string message);
    errors++;
    if (errors <= 80) begin
      $display("ERROR [cycle %0d] %s", cycle, message);
    end
  endfunction

  function void check(bit condition, string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  // random numbers
  int unsigned random_state = 32'h2545F491;

  function int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    sample_delay = period_ns / 8.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) begin
        aclk = ~aclk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tck runs on its own 40 ns grid, offset from the core clocks; tck_run stops it low
  bit tck_run = 1;

  initial begin
    #(7.3);
    forever begin
      #(20.0);
      if (tck_run) begin
        tck = ~tck;
      end else begin
        tck = 0;
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // reset state seen by the monitors
  longint rst_low_samples = 0;
  longint rst_high_samples = 1000;
  longint aresetn_low_samples = 0;
  longint aresetn_high_samples = 1000;

  // core bus watch: ready and valid are low from 5 cycles after rst_n falls to 3 cycles after it rises
  initial begin
    forever begin
      @(negedge clk);
      #(sample_delay);
      if (!rst_n) begin
        rst_low_samples++;
        rst_high_samples = 0;
      end else begin
        rst_high_samples++;
        if (rst_high_samples > 3) begin
          rst_low_samples = 0;
        end
      end
      if ((!rst_n && rst_low_samples > 5) || (rst_n && rst_high_samples <= 3 && rst_low_samples > 0)) begin
        check(evt_ready === 1'b0, "evt_ready high while the core is in reset");
        check(swp_valid === 1'b0, "swp_valid high while the core is in reset");
      end
    end
  end

  // event bus

  bit [71:0] event_queue[$];
  bit event_pause = 0;
  int event_gap_percent = 0;
  bit model_follows_events = 1;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint events_accepted = 0;
  bit [71:0] accepted_log[$];

  function void event_accepted(bit [71:0] word, longint at);
    events_accepted++;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = at;
    end
    last_accept_cycle = at;
    accepted_log.push_back(word);
    if (model_follows_events) begin
      void'(model.apply_event(word));
    end
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (!evt_valid && event_queue.size() != 0 && !event_pause) begin
        if (event_gap_percent == 0 || random_below(100) >= event_gap_percent) begin
          evt_valid = 1;
          evt_data = event_queue[0];
        end
      end
      #(sample_delay);
      if (evt_valid && evt_ready === 1'b1) begin
        void'(event_queue.pop_front());
        event_accepted(evt_data, cycle + 1);
        @(posedge clk);
        #(sample_delay);
        evt_valid = 0;
      end
    end
  end

  task automatic send_event(bit [71:0] word);
    event_queue.push_back(word);
  endtask

  task automatic wait_events_sent(int limit = 200000);
    longint start;
    start = cycle;
    while (event_queue.size() != 0 || evt_valid) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("events not accepted within %0d cycles (%0d left)", limit, event_queue.size()));
        event_queue.delete();
        evt_valid = 0;
        return;
      end
    end
  endtask

  // swap bus

  int swap_ready_percent = 100;
  bit swap_checks = 1;
  bit resync_window = 0;
  bit [3:0] swap_sequence = 0;
  longint swaps_seen = 0;
  longint swaps_since_reset = 0;
  longint first_swap_cycle = -1;
  longint last_swap_cycle = -1;
  bit swap_stalled = 0;
  bit [47:0] stalled_word;
  bit current_unresolved[NUM_OBJECTS];
  bit [8:0] current_route[NUM_OBJECTS];
  bit [19:0] current_adj[NUM_OBJECTS];
  int swap_count[NUM_OBJECTS];
  bit [47:0] swap_last[NUM_OBJECTS];
  longint swap_cycle[NUM_OBJECTS];
  bit [47:0] swap_log[$];

  function void swap_taken(bit [47:0] word, longint at);
    int object;
    bit unresolved;
    bit [8:0] route;
    bit [19:0] adj;
    bit changed;
    bit moved;
    object = int'(word[9:0]);
    adj = word[29:10];
    route = word[38:30];
    unresolved = word[42];
    swaps_seen++;
    swaps_since_reset++;
    if (first_swap_cycle < 0) begin
      first_swap_cycle = at;
    end
    last_swap_cycle = at;
    swap_log.push_back(word);
    check(word[47:44] == swap_sequence,
          $sformatf("swap sequence %0d, expected %0d", word[47:44], swap_sequence));
    swap_sequence++;
    swap_count[object]++;
    swap_last[object] = word;
    swap_cycle[object] = at;
    if (!swap_checks) begin
      return;
    end
    check(model.objects[object].valid, $sformatf("swap for object %0d, which is not valid", object));
    if (unresolved) begin
      check(route == 0 && adj == 0, $sformatf("unresolved swap of object %0d carries route %0d adjacency %h", object, route, adj));
    end
    moved = (unresolved != current_unresolved[object]) || (!unresolved && route != current_route[object]);
    changed = moved || (!unresolved && adj != current_adj[object]);
    if (!changed && !resync_window) begin
      fail($sformatf("swap of object %0d repeats its route %0d and adjacency %h", object, route, adj));
    end
    check(word[41] == moved, $sformatf("swap of object %0d: moved is %0d, expected %0d", object, word[41], moved));
    current_unresolved[object] = unresolved;
    current_route[object] = route;
    current_adj[object] = adj;
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      if (swap_ready_percent >= 100) begin
        swp_ready = 1;
      end else begin
        swp_ready = (random_below(100) < swap_ready_percent);
      end
      #(sample_delay);
      if (!rst_n) begin
        swap_stalled = 0;
      end else if (swp_valid === 1'b1) begin
        if (swap_stalled) begin
          check(swp_data == stalled_word, "swp_data changed while stalled");
        end
        if (swp_ready) begin
          swap_taken(swp_data, cycle + 1);
          swap_stalled = 0;
        end else begin
          swap_stalled = 1;
          stalled_word = swp_data;
        end
      end else begin
        if (swap_stalled && rst_high_samples > 4) begin
          fail("swp_valid dropped before the swap was taken");
        end
        swap_stalled = 0;
      end
    end
  end

  // the bench view of every object follows the swaps from the loaded state
  task automatic track_loaded_objects();
    foreach (model.objects[o]) begin
      current_unresolved[o] = !model.objects[o].resolved;
      current_route[o] = model.objects[o].route;
      current_adj[o] = model.objects[o].adj;
    end
  endtask

  task automatic begin_phase();
    model.clear_history();
    foreach (swap_count[o]) begin
      swap_count[o] = 0;
    end
    swap_log.delete();
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    first_swap_cycle = -1;
    last_swap_cycle = -1;
  endtask

  // Compares every valid object with the model once no work is left: the last swap carries
  // the final value, an untouched object got no swap, and counts, depths and flags agree
  // where the phase is deterministic.
  bit check_swap_counts = 1;
  bit check_depths = 1;

  task automatic check_objects(string phase);
    int mismatches;
    mismatches = 0;
    foreach (model.objects[o]) begin
      object_t expected;
      expected = model.objects[o];
      if (!expected.valid) begin
        if (swap_count[o] != 0) begin
          fail($sformatf("%s: %0d swaps for invalid object %0d", phase, swap_count[o], o));
        end
        continue;
      end
      if (current_unresolved[o] != !expected.resolved ||
          (expected.resolved && (current_route[o] != expected.route || current_adj[o] != expected.adj))) begin
        mismatches++;
        fail($sformatf("%s: object %0d ends at route %0d adjacency %h unresolved %0d, expected %0d %h %0d",
                       phase, o, current_route[o], current_adj[o], current_unresolved[o],
                       expected.route, expected.adj, !expected.resolved));
      end
      if (!model.touched[o] && model.swap_count[o] == 0 && swap_count[o] != 0) begin
        fail($sformatf("%s: object %0d did not change but got %0d swaps", phase, o, swap_count[o]));
      end
      if (check_swap_counts && swap_count[o] != model.swap_count[o]) begin
        fail($sformatf("%s: object %0d got %0d swaps, expected %0d", phase, o, swap_count[o], model.swap_count[o]));
      end
      if (swap_count[o] != 0 && model.swap_count[o] != 0) begin
        if (check_depths) begin
          check(swap_last[o][40:39] == model.last_swap[o].depth,
                $sformatf("%s: object %0d swapped at depth %0d, expected %0d", phase, o,
                          swap_last[o][40:39], model.last_swap[o].depth));
        end
        check(swap_last[o][43] == model.last_swap[o].recursive,
              $sformatf("%s: object %0d recursive flag %0d, expected %0d", phase, o,
                        swap_last[o][43], model.last_swap[o].recursive));
      end
      if (mismatches > 10) begin
        break;
      end
    end
  endtask

  // AXI4-Lite master

  bit axi_abort = 0;
  int axi_ready_percent = 100;
  int axi_timeout = 20000;

  // drive 0.5 cycle after an aclk rise, sample 0.5 cycle before the next
  task automatic axi_drive_point();
    do begin
      @(negedge clk);
    end while (aclk !== 1'b1);
  endtask

  task automatic axi_sample_point();
    do begin
      @(negedge clk);
    end while (aclk !== 1'b0);
    #(sample_delay);
  endtask

  function bit axi_ready_draw();
    return (axi_ready_percent >= 100) || (random_below(100) < axi_ready_percent);
  endfunction

  // One process owns the AXI pins. Writes follow each other with no idle cycle and may be
  // outstanding together. A read waits for every write response and a write for every read
  // response, so the tests see their accesses in program order. A write after a WIN_CMD
  // write waits for its response, because the command may still be using the staging words.
  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0] strb;
    bit posted;
    int ticket;
  } axi_request_t;

  axi_request_t axi_queue[$];
  int axi_tickets = 0;
  int axi_result_code[int];
  bit [31:0] axi_result_data[int];
  bit axi_result_posted[int];
  longint axi_transfers = 0;

  function void axi_finish(int ticket, int resp, bit [31:0] data, bit [11:0] addr);
    axi_transfers++;
    if (axi_result_posted.exists(ticket)) begin
      check(resp == RESP_OKAY, $sformatf("posted write to %h returned %0d", addr, resp));
      axi_result_posted.delete(ticket);
      return;
    end
    axi_result_code[ticket] = resp;
    axi_result_data[ticket] = data;
  endfunction

  initial begin
    axi_request_t write_active;
    axi_request_t read_active;
    axi_request_t writes_open[$];
    axi_request_t reads_open[$];
    bit write_busy;
    bit read_busy;
    bit address_done;
    bit data_done;
    bit read_address_done;
    bit fence;
    int idle_age;
    write_busy = 0;
    read_busy = 0;
    fence = 0;
    idle_age = 0;
    forever begin
      axi_sample_point();
      address_done = 0;
      data_done = 0;
      read_address_done = 0;
      if (axi_abort || !aresetn || idle_age > axi_timeout) begin
        if (idle_age > axi_timeout) begin
          fail($sformatf("AXI transfers made no progress for %0d aclk cycles", axi_timeout));
        end
        if (write_busy) begin
          writes_open.push_back(write_active);
        end
        if (read_busy) begin
          reads_open.push_back(read_active);
        end
        foreach (writes_open[i]) begin
          axi_finish(writes_open[i].ticket, RESP_LOST, '0, writes_open[i].addr);
        end
        foreach (reads_open[i]) begin
          axi_finish(reads_open[i].ticket, RESP_LOST, '0, reads_open[i].addr);
        end
        writes_open.delete();
        reads_open.delete();
        write_busy = 0;
        read_busy = 0;
        fence = 0;
        idle_age = 0;
        axi_drive_point();
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_arvalid = 0;
        axi_bready = 0;
        axi_rready = 0;
        continue;
      end
      if (axi_awvalid && axi_awready === 1'b1) begin
        address_done = 1;
        idle_age = 0;
      end
      if (axi_wvalid && axi_wready === 1'b1) begin
        data_done = 1;
        idle_age = 0;
      end
      if (axi_bready && axi_bvalid === 1'b1 && writes_open.size() != 0) begin
        axi_request_t done;
        done = writes_open.pop_front();
        axi_finish(done.ticket, int'(axi_bresp), '0, done.addr);
        idle_age = 0;
      end
      if (axi_arvalid && axi_arready === 1'b1) begin
        read_address_done = 1;
        idle_age = 0;
      end
      if (axi_rready && axi_rvalid === 1'b1 && reads_open.size() != 0) begin
        axi_request_t done;
        done = reads_open.pop_front();
        axi_finish(done.ticket, int'(axi_rresp), axi_rdata, done.addr);
        idle_age = 0;
      end
      axi_drive_point();

      // channels that completed their handshake
      if (write_busy) begin
        if (address_done) begin
          axi_awvalid = 0;
        end
        if (data_done) begin
          axi_wvalid = 0;
        end
        if (!axi_awvalid && !axi_wvalid) begin
          writes_open.push_back(write_active);
          write_busy = 0;
        end
      end
      if (read_busy && read_address_done) begin
        axi_arvalid = 0;
        reads_open.push_back(read_active);
        read_busy = 0;
      end
      if (!write_busy && writes_open.size() == 0) begin
        fence = 0;
      end

      // next request, in the same cycle
      if (!write_busy && !read_busy && axi_queue.size() != 0) begin
        axi_request_t next;
        next = axi_queue[0];
        if (next.write && reads_open.size() == 0 && !fence) begin
          void'(axi_queue.pop_front());
          write_active = next;
          write_busy = 1;
          axi_awvalid = 1;
          axi_awaddr = next.addr;
          axi_wvalid = 1;
          axi_wdata = next.data;
          axi_wstrb = next.strb;
          fence = (next.addr == REG_WIN_CMD);
        end else if (!next.write && writes_open.size() == 0) begin
          void'(axi_queue.pop_front());
          read_active = next;
          read_busy = 1;
          axi_arvalid = 1;
          axi_araddr = next.addr;
        end
      end
      axi_bready = axi_ready_draw();
      axi_rready = axi_ready_draw();

      // a transfer that makes no progress is reported and dropped
      if (write_busy || read_busy || writes_open.size() != 0 || reads_open.size() != 0) begin
        idle_age++;
      end else begin
        idle_age = 0;
      end
    end
  end

  function int axi_issue(bit write, bit [11:0] addr, bit [31:0] data, bit [3:0] strb, bit posted);
    axi_request_t request;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.strb = strb;
    request.posted = posted;
    request.ticket = axi_tickets;
    axi_tickets++;
    if (posted) begin
      axi_result_posted[request.ticket] = 1;
    end
    axi_queue.push_back(request);
    return request.ticket;
  endfunction

  task automatic axi_wait(int ticket, output bit [31:0] data, output int resp);
    while (!axi_result_code.exists(ticket)) begin
      @(posedge clk);
    end
    resp = axi_result_code[ticket];
    data = axi_result_data[ticket];
    axi_result_code.delete(ticket);
    axi_result_data.delete(ticket);
  endtask

  // every posted write has its response
  task automatic axi_flush();
    while (axi_queue.size() != 0 || axi_result_posted.num() != 0) begin
      @(posedge clk);
    end
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, output int resp, input bit [3:0] strb = 4'hF);
    bit [31:0] unused;
    axi_wait(axi_issue(1, addr, data, strb, 0), unused, resp);
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data, output int resp);
    axi_wait(axi_issue(0, addr, '0, '0, 0), data, resp);
  endtask

  function void axi_post_write(bit [11:0] addr, bit [31:0] data);
    void'(axi_issue(1, addr, data, 4'hF, 1));
  endfunction

  // AXI response watch: a response stays until taken and none comes unasked
  int axi_writes_open = 0;
  int axi_reads_open = 0;
  bit b_stalled = 0;
  bit r_stalled = 0;
  bit [1:0] b_stalled_resp;
  bit [33:0] r_stalled_word;

  initial begin
    forever begin
      axi_sample_point();
      if (!aresetn) begin
        aresetn_low_samples++;
        aresetn_high_samples = 0;
        axi_writes_open = 0;
        axi_reads_open = 0;
        b_stalled = 0;
        r_stalled = 0;
      end else begin
        aresetn_high_samples++;
        if (aresetn_high_samples > 3) begin
          aresetn_low_samples = 0;
        end
      end
      if ((!aresetn && aresetn_low_samples > 5) || (aresetn && aresetn_high_samples <= 3 && aresetn_low_samples > 0)) begin
        check(axi_awready === 1'b0 && axi_wready === 1'b0 && axi_arready === 1'b0,
              "AXI ready high while the AXI logic is in reset");
        check(axi_bvalid === 1'b0 && axi_rvalid === 1'b0, "AXI response valid while the AXI logic is in reset");
      end
      if (aresetn) begin
        if (axi_awvalid && axi_awready === 1'b1) begin
          axi_writes_open++;
        end
        if (axi_arvalid && axi_arready === 1'b1) begin
          axi_reads_open++;
        end
        if (b_stalled) begin
          check(axi_bvalid === 1'b1 && axi_bresp == b_stalled_resp, "AXI write response changed before it was taken");
        end
        if (r_stalled) begin
          check(axi_rvalid === 1'b1 && {axi_rresp, axi_rdata} == r_stalled_word, "AXI read data changed before it was taken");
        end
        b_stalled = 0;
        r_stalled = 0;
        if (axi_bvalid === 1'b1) begin
          check(axi_writes_open > 0, "AXI write response with no write open");
          if (axi_bready) begin
            axi_writes_open--;
          end else begin
            b_stalled = 1;
            b_stalled_resp = axi_bresp;
          end
        end
        if (axi_rvalid === 1'b1) begin
          check(axi_reads_open > 0, "AXI read data with no read open");
          if (axi_rready) begin
            axi_reads_open--;
          end else begin
            r_stalled = 1;
            r_stalled_word = {axi_rresp, axi_rdata};
          end
        end
      end
    end
  end

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    int resp;
    axi_write(addr, data, resp);
    check(resp == RESP_OKAY, $sformatf("write of %h to register %h returned %0d", data, addr, resp));
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    int resp;
    axi_read(addr, data, resp);
    check(resp == RESP_OKAY, $sformatf("read of register %h returned %0d", addr, resp));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, string what, bit [31:0] mask = 32'hFFFFFFFF);
    bit [31:0] data;
    reg_read(addr, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s: register %h reads %h, expected %h", what, addr, data & mask, expected & mask));
  endtask

  // indirect window, with a copy of the staging buffer so that only changed words are written
  bit [31:0] staging[8];
  bit staging_known[8];

  function void forget_staging();
    foreach (staging_known[i]) begin
      staging_known[i] = 0;
    end
  endfunction

  function int table_words(int table_id);
    return model.table_width(table_id) / 32;
  endfunction

  // words of an object or route word that hold fields; bits 127:96 are reserved
  function int compared_words(int table_id);
    return (table_id <= TABLE_ROUTE) ? 3 : table_words(table_id);
  endfunction

  function bit [31:0] window_command(int op, int table_id, int row);
    bit [31:0] command;
    command = '0;
    command[1:0] = 2'(op);
    command[7:4] = 4'(table_id);
    command[17:8] = 10'(row);
    return command;
  endfunction

  function void stage_word(int table_id, bit [255:0] word);
    for (int i = 0; i < table_words(table_id); i++) begin
      if (!staging_known[i] || staging[i] != word[32 * i +: 32]) begin
        axi_post_write(REG_WIN_DATA + 12'(4 * i), word[32 * i +: 32]);
        staging[i] = word[32 * i +: 32];
        staging_known[i] = 1;
      end
    end
  endfunction

  task automatic win_write(int table_id, int row, bit [255:0] word, output int resp);
    stage_word(table_id, word);
    axi_write(REG_WIN_CMD, window_command(1, table_id, row), resp);
  endtask

  task automatic win_write_row(int table_id, int row, bit [255:0] word);
    int resp;
    win_write(table_id, row, word, resp);
    check(resp == RESP_OKAY, $sformatf("window write of table %0d row %0d returned %0d", table_id, row, resp));
  endtask

  // bulk loads post their writes and check the responses as they come
  function void win_post_row(int table_id, int row, bit [255:0] word);
    stage_word(table_id, word);
    axi_post_write(REG_WIN_CMD, window_command(1, table_id, row));
  endfunction

  // a read command fills the staging buffer; only the words that a check compares are read
  task automatic win_read(int table_id, int row, output bit [255:0] word, output int resp);
    int words;
    int tickets[8];
    bit [31:0] data;
    int word_resp;
    word = '0;
    axi_write(REG_WIN_CMD, window_command(0, table_id, row), resp);
    forget_staging();
    if (resp != RESP_OKAY) begin
      return;
    end
    words = compared_words(table_id);
    for (int i = 0; i < words; i++) begin
      tickets[i] = axi_issue(0, REG_WIN_DATA + 12'(4 * i), '0, '0, 0);
    end
    for (int i = 0; i < words; i++) begin
      axi_wait(tickets[i], data, word_resp);
      check(word_resp == RESP_OKAY, $sformatf("read of WIN_DATA%0d returned %0d", i, word_resp));
      word[32 * i +: 32] = data;
      staging[i] = data;
      staging_known[i] = 1;
    end
    for (int i = table_words(table_id); i < 8; i++) begin
      staging[i] = '0;
      staging_known[i] = 1;
    end
  endtask

  task automatic win_read_row(int table_id, int row, output bit [255:0] word);
    int resp;
    win_read(table_id, row, word, resp);
    check(resp == RESP_OKAY, $sformatf("window read of table %0d row %0d returned %0d", table_id, row, resp));
  endtask

  // model-side window write, kept in step with the table
  task automatic win_update(int table_id, int row, bit [255:0] word);
    win_write_row(table_id, row, word);
    model.window_write(table_id, row, word);
  endtask

  task automatic walk_command(int command, int argument);
    reg_write(REG_WALK, {2'(command), 20'b0, 10'(argument)});
    model.walk_command(command, argument);
  endtask

  // tables as loaded and read back

  bit [31:0] written_level0[256];
  bit level0_written[256];
  bit [15:0] written_levels[6][64][16];
  bit trie_written = 0;

  // Level 0 rows are written where a prefix or a valid object's address reaches them, and
  // where they were written before and now differ. Deeper rows are reached only through
  // pointers, so only rows in use or changed are written.
  task automatic write_trie_rows(bit all_rows);
    bit needed[256];
    foreach (needed[row]) begin
      needed[row] = all_rows;
      if (!trie_written) begin
        level0_written[row] = 0;
      end
    end

    // a load starts from unknown SRAM, and a deeper row that it leaves out is reached by no
    // pointer, so that row is recorded as empty and written once a pointer reaches it
    if (!trie_written) begin
      foreach (written_levels[level, row, i]) begin
        written_levels[level][row][i] = '0;
      end
    end

    foreach (model.prefixes[i]) begin
      int first;
      int span;
      first = int'(model.prefixes[i].prefix[31:24]);
      span = (model.prefixes[i].length >= 8) ? 1 : (1 << (8 - model.prefixes[i].length));
      for (int row = first; row < first + span && row < 256; row++) begin
        needed[row] = 1;
      end
    end
    foreach (model.objects[o]) begin
      if (model.objects[o].valid) begin
        needed[model.objects[o].addr[31:24]] = 1;
      end
    end
    for (int row = 0; row < 256; row++) begin
      if ((needed[row] && !level0_written[row]) || (level0_written[row] && written_level0[row] != model.level0[row])) begin
        win_post_row(TABLE_LEVEL0, row, model.table_word(TABLE_LEVEL0, row));
        written_level0[row] = model.level0[row];
        level0_written[row] = 1;
      end
    end
    for (int level = 0; level < 6; level++) begin
      for (int row = 0; row < 64; row++) begin
        bit differs;
        bit used;
        differs = !trie_written;
        used = 0;
        for (int i = 0; i < 16; i++) begin
          if (written_levels[level][row][i] != model.levels[level][row][i]) begin
            differs = 1;
          end
          if (model.levels[level][row][i] != 0) begin
            used = 1;
          end
        end
        if (!all_rows && !differs) begin
          continue;
        end
        if (!all_rows && !used && !trie_written) begin
          continue;
        end
        win_post_row(3 + level, row, model.table_word(3 + level, row));
        for (int i = 0; i < 16; i++) begin
          written_levels[level][row][i] = model.levels[level][row][i];
        end
      end
    end
    trie_written = 1;
    axi_flush();
  endtask

  // Writes the model's tables through the window while the tracker is disabled. The SRAMs
  // hold unknown data after power-up and after BIST, and a resync marks every object, so every
  // object row is written, unused ones with valid clear. Route and trie rows that no object,
  // event or lookup reaches are left out.
  task automatic load_tables(int route_rows);
    trie_written = 0;
    write_trie_rows(0);
    for (int r = 0; r < route_rows; r++) begin
      win_post_row(TABLE_ROUTE, r, model.table_word(TABLE_ROUTE, r));
    end
    for (int o = 0; o < NUM_OBJECTS; o++) begin
      win_post_row(TABLE_OBJECT, o, model.table_word(TABLE_OBJECT, o));
    end
    axi_flush();
    write_unresolved_list();
    track_loaded_objects();
  endtask

  task automatic write_unresolved_list();
    bit [31:0] value;
    value = '0;
    value[9:0] = model.unresolved_head;
    value[10] = model.unresolved_head_valid;
    value[25:16] = model.unresolved_tail;
    value[26] = model.unresolved_tail_valid;
    reg_write(REG_UNRES_LIST, value);
  endtask

  function bit [31:0] unresolved_list_value();
    bit [31:0] value;
    value = '0;
    value[9:0] = model.unresolved_head;
    value[10] = model.unresolved_head_valid;
    value[25:16] = model.unresolved_tail;
    value[26] = model.unresolved_tail_valid;
    return value;
  endfunction

  bit [127:0] read_objects[NUM_OBJECTS];
  bit [127:0] read_routes[NUM_ROUTES];

  // One list read back from the design: it must hold exactly the model's members, with prev
  // links that mirror the next links. The order is free because relinks may run in any order.
  function void check_list(string phase, int list, bit [9:0] head, bit head_valid, bit [9:0] tail, bit tail_valid);
    bit member[NUM_OBJECTS];
    bit seen[NUM_OBJECTS];
    int count;
    int visited;
    int object;
    int previous;
    string name;
    name = (list == UNRESOLVED_LIST) ? "unresolved list" : $sformatf("route %0d", list);
    model.list_members(list, member, count);
    foreach (seen[i]) begin
      seen[i] = 0;
    end
    if (count == 0) begin
      check(!head_valid && !tail_valid, $sformatf("%s: %s should be empty", phase, name));
      return;
    end
    if (!head_valid || !tail_valid) begin
      fail($sformatf("%s: %s has no head or tail but %0d members", phase, name, count));
      return;
    end
    object = head;
    previous = -1;
    visited = 0;
    forever begin
      object_t word;
      if (object >= NUM_OBJECTS) begin
        fail($sformatf("%s: %s links to object %0d, which does not exist", phase, name, object));
        return;
      end
      word = unpack_object(read_objects[object]);
      if (!member[object] || seen[object]) begin
        fail($sformatf("%s: %s reaches object %0d, which is not a member or is seen twice", phase, name, object));
        return;
      end
      seen[object] = 1;
      visited++;
      if (previous < 0) begin
        check(!word.prev_valid, $sformatf("%s: head %0d of %s has a prev link", phase, object, name));
      end else begin
        check(word.prev_valid && int'(word.prev) == previous,
              $sformatf("%s: object %0d of %s has prev %0d/%0d, expected %0d", phase, object, name,
                        word.prev, word.prev_valid, previous));
      end
      if (!word.next_valid) begin
        break;
      end
      previous = object;
      object = word.next;
    end
    check(visited == count, $sformatf("%s: %s links %0d objects, expected %0d", phase, name, visited, count));
    check(tail == 10'(object), $sformatf("%s: %s tail is %0d, list ends at %0d", phase, name, tail, object));
  endfunction

  // Reads the object and route rows back and compares them with the model. With exact_links
  // the list links must match the model too, which holds only where no object moved.
  task automatic check_tables(string phase, int route_rows, bit exact_links);
    bit [255:0] word;
    bit [31:0] unresolved;
    int mismatches;
    mismatches = 0;
    for (int o = 0; o < NUM_OBJECTS; o++) begin
      if (model.objects[o].valid) begin
        win_read_row(TABLE_OBJECT, o, word);
        read_objects[o] = word[127:0];
      end
    end
    for (int o = 0; o < NUM_OBJECTS; o++) begin
      bit [127:0] mask;
      bit [127:0] expected;
      if (!model.objects[o].valid) begin
        continue;
      end
      mask = object_compare_mask(model.objects[o]);
      if (!exact_links) begin
        mask[82:61] = '0;
      end
      expected = pack_object(model.objects[o]);
      if ((read_objects[o] & mask) != (expected & mask)) begin
        mismatches++;
        if (mismatches <= 10) begin
          fail($sformatf("%s: object %0d reads %h, expected %h", phase, o, read_objects[o] & mask, expected & mask));
        end
      end
    end
    for (int r = 0; r < route_rows; r++) begin
      bit [127:0] mask;
      bit [127:0] expected;
      win_read_row(TABLE_ROUTE, r, word);
      read_routes[r] = word[127:0];
      mask = route_compare_mask(model.routes[r]);
      if (!exact_links) begin
        mask[90:69] = '0;
      end
      expected = pack_route(model.routes[r]);
      if ((read_routes[r] & mask) != (expected & mask)) begin
        mismatches++;
        if (mismatches <= 20) begin
          fail($sformatf("%s: route %0d reads %h, expected %h", phase, r, read_routes[r] & mask, expected & mask));
        end
      end
    end
    for (int r = 0; r < route_rows; r++) begin
      route_t route;
      route = unpack_route(read_routes[r]);
      check_list(phase, r, route.head, route.head_valid, route.tail, route.tail_valid);
    end
    reg_read(REG_UNRES_LIST, unresolved);
    check_list(phase, UNRESOLVED_LIST, unresolved[9:0], unresolved[10], unresolved[25:16], unresolved[26]);
  endtask

  // The given routes and their members only, where a phase touched a few lists.
  task automatic check_routes(string phase, int routes[$], bit exact_links);
    bit [255:0] word;
    foreach (routes[i]) begin
      int r;
      bit member[NUM_OBJECTS];
      int count;
      bit [127:0] mask;
      route_t found;
      r = routes[i];
      win_read_row(TABLE_ROUTE, r, word);
      read_routes[r] = word[127:0];
      mask = route_compare_mask(model.routes[r]);
      if (!exact_links) begin
        mask[90:69] = '0;
      end
      check((read_routes[r] & mask) == (pack_route(model.routes[r]) & mask),
            $sformatf("%s: route %0d reads %h, expected %h", phase, r, read_routes[r] & mask, pack_route(model.routes[r]) & mask));
      model.list_members(r, member, count);
      foreach (member[o]) begin
        if (member[o]) begin
          win_read_row(TABLE_OBJECT, o, word);
          read_objects[o] = word[127:0];
          mask = object_compare_mask(model.objects[o]);
          if (!exact_links) begin
            mask[82:61] = '0;
          end
          check((read_objects[o] & mask) == (pack_object(model.objects[o]) & mask),
                $sformatf("%s: object %0d reads %h, expected %h", phase, o, read_objects[o] & mask,
                          pack_object(model.objects[o]) & mask));
        end
      end
      found = unpack_route(read_routes[r]);
      check_list(phase, r, found.head, found.head_valid, found.tail, found.tail_valid);
    end
  endtask

  // A long list that only was walked: its route word and every stride-th member.
  task automatic check_sampled(string phase, int route, int stride);
    bit [255:0] word;
    bit member[NUM_OBJECTS];
    int count;
    bit [127:0] mask;
    win_read_row(TABLE_ROUTE, route, word);
    mask = route_compare_mask(model.routes[route]);
    check((word[127:0] & mask) == (pack_route(model.routes[route]) & mask),
          $sformatf("%s: route %0d reads %h, expected %h", phase, route, word[127:0] & mask, pack_route(model.routes[route]) & mask));
    model.list_members(route, member, count);
    for (int o = 0; o < NUM_OBJECTS; o += stride) begin
      if (member[o]) begin
        win_read_row(TABLE_OBJECT, o, word);
        mask = object_compare_mask(model.objects[o]);
        check((word[127:0] & mask) == (pack_object(model.objects[o]) & mask),
              $sformatf("%s: object %0d reads %h, expected %h", phase, o, word[127:0] & mask, pack_object(model.objects[o]) & mask));
      end
    end
  endtask

  // counters

  // Where the design may interleave work differently from the model, as when a route changes
  // while objects move into it, exact is cleared and only order-free relations are checked.
  task automatic check_counters(string phase, int mark_tolerance, bit exact = 1);
    bit [31:0] accepted;
    bit [31:0] refused;
    bit [31:0] swaps;
    bit [31:0] suppressed;
    bit [31:0] list_errors;
    bit [31:0] depth_skips;
    bit [31:0] dequeued;
    reg_read(REG_EVT_ACCEPTED, accepted);
    reg_read(REG_EVT_REFUSED, refused);
    reg_read(REG_SWAPS, swaps);
    reg_read(REG_MARKS_SUPPRESSED, suppressed);
    reg_read(REG_LIST_ERRORS, list_errors);
    reg_read(REG_DEPTH_SKIPS, depth_skips);
    reg_read(REG_DEQUEUED, dequeued);
    check(accepted == 32'(model.evt_accepted), $sformatf("%s: EVT_ACCEPTED %0d, expected %0d", phase, accepted, model.evt_accepted));
    check(refused == 32'(model.evt_refused), $sformatf("%s: EVT_REFUSED %0d, expected %0d", phase, refused, model.evt_refused));
    check(longint'(swaps) == swaps_since_reset, $sformatf("%s: SWAPS %0d, %0d taken on the bus", phase, swaps, swaps_since_reset));
    if (exact) begin
      check(swaps == 32'(model.swaps), $sformatf("%s: SWAPS %0d, expected %0d", phase, swaps, model.swaps));
    end
    check(depth_skips == 32'(model.depth_skips), $sformatf("%s: DEPTH_SKIPS %0d, expected %0d", phase, depth_skips, model.depth_skips));
    check(list_errors == 32'(model.list_errors), $sformatf("%s: LIST_ERRORS %0d, expected %0d", phase, list_errors, model.list_errors));
    check(dequeued >= swaps, $sformatf("%s: DEQUEUED %0d below SWAPS %0d", phase, dequeued, swaps));
    check(!exact || longint'(dequeued) + longint'(suppressed) >= model.marks &&
          longint'(dequeued) + longint'(suppressed) <= model.marks + mark_tolerance,
          $sformatf("%s: DEQUEUED %0d plus MARKS_SUPPRESSED %0d, expected %0d marks (tolerance %0d)", phase,
                    dequeued, suppressed, model.marks, mark_tolerance));
  endtask

  // the meeting point of two lanes may be read by both, so each walk may add two marks
  function int walk_tolerance();
    return int'(2 * model.walks);
  endfunction

  // control

  task automatic wait_idle(string what, int limit = 400000);
    longint start;
    int idle_seen;
    bit [31:0] status;
    start = cycle;
    idle_seen = 0;
    wait_cycles(8);
    forever begin
      reg_read(REG_STATUS, status);
      if (status[1] && swp_valid !== 1'b1) begin
        idle_seen++;
      end else begin
        idle_seen = 0;
      end
      if (idle_seen == 2) begin
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: tracker not idle after %0d cycles (STATUS %h)", what, limit, status));
        break;
      end
      wait_cycles(4);
    end
  endtask

  task automatic wait_quiet(string what, int limit = 400000);
    wait_events_sent(limit);
    wait_idle(what, limit);
  endtask

  task automatic set_ctrl(bit [31:0] value);
    reg_write(REG_CTRL, value);
  endtask

  task automatic hold_and_drain(string what);
    set_ctrl(CTRL_ENABLE | CTRL_HOLD);
    wait_idle(what);
  endtask

  task automatic enable_tracker(bit resync = 0);
    if (resync) begin
      resync_window = 1;
      set_ctrl(CTRL_ENABLE | CTRL_RESYNC);
      model.resync();
    end else begin
      set_ctrl(CTRL_ENABLE);
    end
  endtask

  // resets

  task automatic pulse_core_reset(int cycles, real offset = 0.0);
    #(offset);
    rst_n = 0;
    wait_cycles(cycles);
    #(offset);
    rst_n = 1;
    model.reset_core();
    swap_sequence = 0;
    swaps_since_reset = 0;
    forget_staging();
  endtask

  // trst_n starts high so that the TAP flops see a falling edge, as they reset only on one
  // in simulation. All three resets are held for the 40 ns that trst_n needs.
  task automatic startup();
    realtime start;
    start = $realtime;
    rst_n = 0;
    aresetn = 0;
    trst_n = 0;
    wait_cycles(16);
    while ($realtime - start < 40.0) begin
      wait_cycles(1);
    end
    rst_n = 1;
    aresetn = 1;
    trst_n = 1;
    swap_sequence = 0;
    swaps_since_reset = 0;
    wait_cycles(8);
    forget_staging();
    model.reset_core();
  endtask

  // TAP

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR,
    TAP_EXIT2_DR, TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR,
    TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;

  // tdo changes on the falling edge, so a trst_n pulse after that edge leaves it until the next one
  bit trst_since_fall = 0;
  longint tap_update_cycle = 0;
  bit tap_lock = 0;

  function tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo is sampled on the rising edge, where it still shows the falling-edge value
  task automatic tap_step_cycle(bit tms, bit tdi, output bit tdo);
    tap_state_t state;
    @(negedge tck);
    state = tap_state;
    trst_since_fall = 0;
    if (state == TAP_UPDATE_DR) begin
      tap_update_cycle = cycle;
    end
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
    if (state != TAP_SHIFT_DR && state != TAP_SHIFT_IR && trst_n && !trst_since_fall) begin
      check(tdo === 1'b0, $sformatf("tap_tdo is %b in %s, outside a shift state", tdo, state.name()));
    end
  endtask

  // the TAP moves on every rising tck edge, whether a step is queued or not, so the bench follows it
  // there; a step takes the state at the falling edge, where it is settled, to judge tdo
  initial begin
    forever begin
      @(posedge tck);
      tap_state <= trst_n ? tap_next(tap_state, tap_tms) : TAP_RESET;
    end
  end

  // the TAP pins are driven by one process as well
  bit step_tms[$];
  bit step_tdi[$];
  bit step_tdo[$];
  int steps_issued = 0;
  int steps_served = 0;

  initial begin
    forever begin
      bit tdo;
      wait (steps_issued > steps_served);
      tap_step_cycle(step_tms[0], step_tdi[0], tdo);
      void'(step_tms.pop_front());
      void'(step_tdi.pop_front());
      step_tdo.push_back(tdo);
      steps_served++;
    end
  end

  task automatic tap_run(int count, bit [255:0] tms, bit [255:0] tdi, output bit [255:0] tdo);
    for (int i = 0; i < count; i++) begin
      step_tms.push_back(tms[i]);
      step_tdi.push_back(tdi[i]);
    end
    steps_issued += count;
    wait (steps_served == steps_issued);
    tdo = '0;
    for (int i = 0; i < count; i++) begin
      tdo[i] = step_tdo.pop_front();
    end
  endtask

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    bit [255:0] out;
    tap_run(1, {255'b0, tms}, {255'b0, tdi}, out);
    tdo = out[0];
  endtask

  task automatic tap_move(bit tms);
    bit [255:0] out;
    tap_run(1, {255'b0, tms}, '0, out);
  endtask

  task automatic tap_acquire();
    while (tap_lock) begin
      @(negedge clk);
    end
    tap_lock = 1;
  endtask

  task automatic tap_reset_by_tms();
    bit [255:0] out;
    tap_acquire();
    tap_run(6, 256'b01_1111, '0, out);
    tap_lock = 0;
  endtask

  // shifts start from Run-Test/Idle
  task automatic tap_to_idle();
    bit [255:0] out;
    if (tap_state == TAP_RESET) begin
      tap_run(1, '0, '0, out);
    end else if (tap_state != TAP_IDLE) begin
      tap_run(6, 256'b01_1111, '0, out);
    end
  endtask

  // Select-IR, Capture-IR, Shift-IR, four bits, Update-IR, Run-Test/Idle
  task automatic tap_shift_ir(bit [3:0] instruction, output bit [3:0] captured);
    bit [255:0] tms;
    bit [255:0] tdi;
    bit [255:0] out;
    tap_acquire();
    tap_to_idle();
    tms = '0;
    tdi = '0;
    tms[1:0] = 2'b11;
    tms[7] = 1;
    tms[8] = 1;
    tdi[7:4] = instruction;
    tap_run(10, tms, tdi, out);
    captured = out[7:4];
    tap_lock = 0;
    check(captured == 4'b0101, $sformatf("Capture-IR gave %b, expected 0101", captured));
  endtask

  task automatic tap_shift_dr(int length, bit [127:0] data_in, output bit [127:0] data_out);
    bit [255:0] tms;
    bit [255:0] tdi;
    bit [255:0] out;
    tap_acquire();
    tap_to_idle();
    tms = '0;
    tdi = '0;
    tms[0] = 1;
    tms[3 + length - 1] = 1;
    tms[3 + length] = 1;
    for (int i = 0; i < length; i++) begin
      tdi[3 + i] = data_in[i];
    end
    tap_run(length + 5, tms, tdi, out);
    for (int i = 0; i < 128; i++) begin
      data_out[i] = (i < length) ? out[3 + i] : 1'b0;
    end
    tap_lock = 0;
  endtask

  // IDCODE and then the first tdi bits, through Exit1-DR, two cycles of Pause-DR and Exit2-DR
  // after the 13th bit
  task automatic tap_check_idcode_paused(string what);
    bit [255:0] tms;
    bit [255:0] tdi;
    bit [255:0] out;
    bit [39:0] shifted;
    bit [7:0] pattern;
    pattern = 8'hA6;
    tap_acquire();
    tap_to_idle();
    tms = '0;
    tdi = '0;
    tms[0] = 1;
    tms[15] = 1;
    tms[18] = 1;
    tms[46] = 1;
    tms[47] = 1;
    for (int i = 0; i < 40; i++) begin
      bit in;
      in = (i < 8) ? pattern[i] : 1'b0;
      if (i < 13) begin
        tdi[3 + i] = in;
      end else begin
        tdi[7 + i] = in;
      end
    end
    tap_run(49, tms, tdi, out);
    for (int i = 0; i < 40; i++) begin
      shifted[i] = (i < 13) ? out[3 + i] : out[7 + i];
    end
    tap_lock = 0;
    check(shifted[31:0] == IDCODE_VALUE, $sformatf("%s: IDCODE reads %h across Pause-DR", what, shifted[31:0]));
    check(shifted[39:32] == pattern, $sformatf("%s: tdi came back as %h after 32 bits, sent %h", what, shifted[39:32], pattern));
  endtask

  task automatic tap_instruction(bit [3:0] instruction);
    bit [3:0] captured;
    tap_shift_ir(instruction, captured);
  endtask

  task automatic tap_check_idcode(string what);
    bit [127:0] data;
    tap_shift_dr(32, '0, data);
    check(data[31:0] == IDCODE_VALUE, $sformatf("%s: IDCODE reads %h", what, data[31:0]));
  endtask

  task automatic tap_bist_command(bit [1:0] command);
    bit [127:0] data;
    tap_instruction(4'b0010);
    tap_shift_dr(2, {126'b0, command}, data);
  endtask

  // 120-bit BIST status as captured through the TAP
  task automatic tap_bist_status(output bit [127:0] status);
    tap_instruction(4'b0011);
    tap_shift_dr(120, '0, status);
  endtask

  // the TAP state machine resets at once when trst_n falls, whether tck runs or not
  initial begin
    forever begin
      @(negedge trst_n);
      tap_state <= TAP_RESET;
      trst_since_fall = 1;
    end
  end

  // Event accepted to swap taken for one walk on an idle tracker: 3 cycles from the input
  // register to a walker lane, 2 for the route read, 2 for the object read, 2 for the
  // check-and-set, 2 for the find-first-set, 12 from dequeue to the output queue, 1 for the
  // output register and 1 for the transfer.
  localparam int WALK_SWAP_LIMIT = 25;

  // watchdog
  longint watchdog_cycles = 2000000;

  initial begin
    wait (cycle > 0);
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        $display("ERROR watchdog: run %s still going at cycle %0d", test_name, cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // table builders

  // Route r gets a prefix in block 16 + r/4: a /8, a /12, a /16 and, in every fourth block,
  // a /28 that needs all seven trie levels, else another /12.
  function bit deep_route(int r);
    return (r % 4 == 3) && ((r / 4) % 4 == 0);
  endfunction

  function void route_prefix(int r, output bit [31:0] prefix, output int length);
    bit [7:0] block;
    block = 8'(16 + r / 4);
    case (r % 4)
      0: begin prefix = {block, 24'h0}; length = 8; end
      1: begin prefix = {block, 8'h10, 16'h0}; length = 12; end
      2: begin prefix = {block, 8'h20, 16'h0}; length = 16; end
      default: begin
        if (deep_route(r)) begin
          prefix = {block, 8'h21, 8'h00, 8'h10};
          length = 28;
        end else begin
          prefix = {block, 8'h30, 16'h0};
          length = 12;
        end
      end
    endcase
  endfunction

  function bit [31:0] address_in_route(int r);
    bit [7:0] block;
    bit [31:0] bits;
    block = 8'(16 + r / 4);
    bits = next_random();
    case (r % 4)
      0: return {block, 1'b1, bits[22:0]};
      1: return {block, 4'h1, bits[19:0]};
      2: return {block, 8'h20, bits[15:0]};
      default: begin
        if (deep_route(r)) begin
          return {block, 8'h21, 8'h00, 4'h1, bits[3:0]};
        end
        return {block, 4'h3, bits[19:0]};
      end
    endcase
  endfunction

  function bit [19:0] round_adj(int r, int round);
    return 20'((round + 1) << 12) | 20'(r);
  endfunction

  function void add_route(int r, bit [19:0] adj, bit in_trie = 1);
    bit [31:0] prefix;
    int length;
    route_prefix(r, prefix, length);
    model.routes[r] = '0;
    model.routes[r].prefix = prefix;
    model.routes[r].length = 6'(length);
    model.routes[r].adj = adj;
    model.routes[r].valid = 1;
    if (in_trie) begin
      model.add_prefix(prefix, length, r);
    end
  endfunction

  function void add_object(int o, bit [31:0] addr);
    model.objects[o] = '0;
    model.objects[o].addr = addr;
    model.objects[o].valid = 1;
  endfunction

  function bit [71:0] update_event(int r, bit [19:0] adj);
    return make_event(KIND_UPDATE, 0, 9'(r), model.routes[r].length, model.routes[r].prefix, adj);
  endfunction

  function bit [71:0] recursive_event(int r, int object);
    return make_event(KIND_UPDATE, 1, 9'(r), model.routes[r].length, model.routes[r].prefix, 20'(object));
  endfunction

  function bit [71:0] walk_event(int r);
    return make_event(KIND_WALK, 0, 9'(r), 0, 0, 0);
  endfunction

  function bit [71:0] withdraw_event(int r);
    return make_event(KIND_WITHDRAW, 0, 9'(r), 0, 0, 0);
  endfunction

  // small table: objects spread over direct routes 0..routes-1
  task automatic build_spread(int objects, int routes, int first_object = 0);
    for (int r = 0; r < routes; r++) begin
      add_route(r, round_adj(r, 0));
    end
    for (int i = 0; i < objects; i++) begin
      int r;
      r = (i < routes) ? i : random_below(routes);
      add_object(first_object + i, address_in_route(r));
    end
  endtask

  // bring-up common to every run: reset, load, enable

  task automatic bring_up(int route_rows, bit resync = 0);
    model.build_trie();
    model.settle();
    start_loaded(route_rows, resync);
  endtask

  // the model tables are settled already, possibly with lists reordered
  task automatic start_loaded(int route_rows, bit resync = 0);
    startup();
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
    reg_expect(REG_STATUS, 32'h0, "STATUS enabled bit after reset", 32'h1);
    load_tables(route_rows);
    begin_phase();
    enable_tracker(resync);
  endtask

  task automatic finish_resync(string what);
    wait_idle(what);
    resync_window = 0;
  endtask

  // change of the trie under hold: rows that differ are rewritten
  task automatic rewrite_trie(string what);
    hold_and_drain(what);
    model.build_trie();
    write_trie_rows(0);
    set_ctrl(CTRL_ENABLE);
  endtask

  function real per_object(longint cycles, int objects);
    return real'(cycles) / real'(objects);
  endfunction

  //------------------------------------------------------------------
  // workload: full-table changes over every object on 256 dense routes
  //------------------------------------------------------------------

  int tier[NUM_ROUTES];
  int route_of[NUM_OBJECTS];

  task automatic build_workload();
    int recursive_routes[$];
    bit carrying[NUM_OBJECTS];
    int order[$];
    for (int r = 0; r < 256; r++) begin
      add_route(r, round_adj(r, 0));
      tier[r] = (r % 10 == 2 || r % 10 == 5 || r % 10 == 8) ? -1 : 0;
      if (tier[r] < 0) begin
        recursive_routes.push_back(r);
      end
    end
    for (int r = 0; r < 256; r++) begin
      order.push_back(r);
    end
    order.shuffle();
    for (int o = 0; o < NUM_OBJECTS; o++) begin
      route_of[o] = (o < 256) ? order[o] : random_below(256);
      add_object(o, address_in_route(route_of[o]));
      carrying[o] = 0;
    end

    // a tenth of the objects carry a recursive route, in chains up to three deep
    foreach (recursive_routes[i]) begin
      int want;
      int candidates[$];
      int q;
      int object;
      q = recursive_routes[i];
      want = (i < 53) ? 0 : ((i < 71) ? 1 : 2);
      for (int o = 0; o < NUM_OBJECTS; o++) begin
        if (!carrying[o] && tier[route_of[o]] == want) begin
          candidates.push_back(o);
        end
      end
      object = candidates[random_below(candidates.size())];
      carrying[object] = 1;
      model.routes[q].recursive = 1;
      model.routes[q].next_hop = 10'(object);
      tier[q] = want + 1;
    end
  endtask

  task automatic test_workload();
    int rounds;
    real worst;
    int direct_routes[$];
    int odd_routes[$];
    watchdog_cycles = 200000;
    swap_ready_percent = 100;
    build_workload();
    bring_up(256);
    for (int o = 0; o < NUM_OBJECTS; o++) begin
      check(int'(model.objects[o].route) == route_of[o] && model.objects[o].resolved,
            $sformatf("workload set-up: object %0d resolves to %0d, meant %0d", o, model.objects[o].route, route_of[o]));
    end
    for (int r = 0; r < 256; r++) begin
      if (tier[r] == 0) begin
        direct_routes.push_back(r);
      end
    end
    $display("workload: %0d direct and %0d recursive routes, %0d objects", direct_routes.size(),
             256 - direct_routes.size(), NUM_OBJECTS);

    rounds = 3;
    worst = 0.0;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    for (int round = 1; round <= rounds; round++) begin
      real figure;
      begin_phase();
      direct_routes.shuffle();
      foreach (direct_routes[i]) begin
        send_event(update_event(direct_routes[i], round_adj(direct_routes[i], round)));
      end
      wait_quiet($sformatf("workload round %0d", round));
      check_objects($sformatf("workload round %0d", round));
      check(swaps_seen > 0 && model.swap_log.size() == NUM_OBJECTS,
            $sformatf("workload round %0d: the model expects %0d swaps", round, model.swap_log.size()));
      figure = per_object(last_swap_cycle - first_accept_cycle, NUM_OBJECTS);
      $display("workload round %0d: %0d cycles from the first event to the last swap, %0.3f cycles an object",
               round, last_swap_cycle - first_accept_cycle, figure);
      if (figure > worst) begin
        worst = figure;
      end
    end
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles_per_object %0.3f", worst);

    // route bank 1: odd routes change while other odd routes are walked and their objects marked.
    // A walk event can reach a dependent object before the recursive walk does, so depths are free.
    begin_phase();
    check_depths = 0;
    odd_routes = {};
    foreach (direct_routes[i]) begin
      if (direct_routes[i] % 2 == 1) begin
        odd_routes.push_back(direct_routes[i]);
      end
    end
    odd_routes.shuffle();
    foreach (odd_routes[i]) begin
      send_event(update_event(odd_routes[i], round_adj(odd_routes[i], rounds + 1)));
      send_event(walk_event(2 * random_below(128) + 1));
    end
    for (int i = 0; i < 96; i++) begin
      int object;
      do begin
        object = random_below(NUM_OBJECTS);
      end while (route_of[object] % 2 == 0);
      walk_command(3, object);
    end
    wait_quiet("workload odd routes");
    check_objects("workload odd routes");
    check(model.swap_log.size() > NUM_OBJECTS / 4,
          $sformatf("workload odd routes: the model expects only %0d swaps", model.swap_log.size()));
    check_tables("workload tables", 256, 1);
    check_counters("workload counters", walk_tolerance());
  endtask

  //------------------------------------------------------------------
  // single list, then relinks of a quarter of the objects and back
  //------------------------------------------------------------------

  // objects o with o % 64 below RELINK_ROUTES move, 12 to each route
  localparam int RELINK_ROUTES = 16;

  task automatic expect_no_list_error(string what, bit [31:0] earlier);
    reg_expect(REG_LIST_ERRORS, earlier, $sformatf("%s: LIST_ERRORS", what));
  endtask

  task automatic test_single();
    real figure;
    int moving;
    bit [31:0] list_errors;
    watchdog_cycles = 150000;
    add_route(0, 20'h00100);
    model.routes[0].prefix = 32'h10000000;
    model.routes[0].length = 8;
    model.prefixes.delete();
    model.add_prefix(32'h10000000, 8, 0);
    for (int k = 1; k <= RELINK_ROUTES; k++) begin
      model.routes[k] = '0;
      model.routes[k].prefix = {8'h10, 8'(k - 1), 16'h0};
      model.routes[k].length = 16;
      model.routes[k].adj = 20'h40000 | 20'(k);
      model.routes[k].valid = 1;
    end
    moving = 0;
    for (int o = 0; o < NUM_OBJECTS; o++) begin
      add_object(o, {8'h10, 8'(o % 64), 8'(o / 64), 8'h01});
      if (o % 64 < RELINK_ROUTES) begin
        moving++;
      end
    end
    bring_up(RELINK_ROUTES + 1);

    // one route holds every object
    begin_phase();
    reg_read(REG_LIST_ERRORS, list_errors);
    send_event(update_event(0, 20'h00200));
    wait_quiet("single list");
    check_objects("single list");
    expect_no_list_error("single list", list_errors);
    figure = per_object(last_swap_cycle - first_accept_cycle, NUM_OBJECTS);
    $display("single list: %0d cycles for %0d objects", last_swap_cycle - first_accept_cycle, NUM_OBJECTS);
    $display("FIGURE single_list_cycles_per_object %0.3f", figure);

    // a quarter of the objects move to more specific routes
    for (int k = 1; k <= RELINK_ROUTES; k++) begin
      model.add_prefix({8'h10, 8'(k - 1), 16'h0}, 16, k);
    end
    rewrite_trie("relink set-up");
    begin_phase();
    reg_read(REG_LIST_ERRORS, list_errors);
    send_event(walk_event(0));
    wait_quiet("relink");
    check_objects("relink");
    expect_no_list_error("relink", list_errors);
    figure = per_object(last_swap_cycle - first_accept_cycle, moving);
    $display("relink: %0d cycles for %0d moved objects", last_swap_cycle - first_accept_cycle, moving);
    $display("FIGURE relink_cycles_per_object %0.3f", figure);

    // and back to the one route, walked from every short list at once
    for (int k = 1; k <= RELINK_ROUTES; k++) begin
      model.remove_prefix({8'h10, 8'(k - 1), 16'h0}, 16);
    end
    rewrite_trie("relink back set-up");
    begin_phase();
    reg_read(REG_LIST_ERRORS, list_errors);
    for (int k = 1; k <= RELINK_ROUTES; k++) begin
      send_event(walk_event(k));
    end
    wait_quiet("relink back");
    check_objects("relink back");
    expect_no_list_error("relink back", list_errors);
    $display("relink back: %0d cycles", last_swap_cycle - first_accept_cycle);
    check_tables("relink tables", RELINK_ROUTES + 1, 0);
    check_counters("single counters", walk_tolerance());
  endtask

  //------------------------------------------------------------------
  // memory BIST
  //------------------------------------------------------------------

  int bist_runs_expected;

  task automatic wait_bist(string what, output longint done_cycle, output bit [31:0] status, input int limit = 30000);
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_BIST_STATUS, status);
      if (status[1] && !status[0]) begin
        done_cycle = cycle;
        break;
      end
      if (cycle - start > limit) begin
        fail($sformatf("%s: BIST not done after %0d cycles (BIST_STATUS %h)", what, limit, status));
        done_cycle = cycle;
        break;
      end
    end
  endtask

  task automatic check_bist_pass(string what, bit through_tap);
    bit [31:0] status;
    bit [31:0] result;
    bit [127:0] tap_status;
    reg_read(REG_BIST_STATUS, status);
    check(status[2:0] == 3'b110, $sformatf("%s: BIST_STATUS %h, expected done and pass", what, status));
    check(status[15:8] == 8'(bist_runs_expected), $sformatf("%s: %0d runs completed, expected %0d", what, status[15:8], bist_runs_expected));
    for (int k = 0; k < 13; k++) begin
      reg_read(REG_BIST_RESULT + 12'(4 * k), result);
      check(!result[0], $sformatf("%s: macro %0d reports a fault at row %0d", what, k, result[15:8]));
      check(result[15:8] == 8'd0, $sformatf("%s: passing macro %0d reads first failing row %0d", what, k, result[15:8]));
    end
    if (through_tap) begin
      tap_bist_status(tap_status);
      $display("%s: TAP BIST_STATUS running %0d done %0d pass %0d", what, tap_status[0], tap_status[1], tap_status[2]);
      check(tap_status[2:0] == 3'b110, $sformatf("%s: TAP BIST status %b, expected done and pass", what, tap_status[2:0]));
      for (int k = 0; k < 13; k++) begin
        $display("%s: TAP BIST_STATUS macro %0d fail %0d first failing row %0d", what, k, tap_status[3 + 9 * k],
                 tap_status[4 + 9 * k +: 8]);
        check(!tap_status[3 + 9 * k], $sformatf("%s: TAP shows macro %0d failing", what, k));
        check(tap_status[4 + 9 * k +: 8] == 8'd0, $sformatf("%s: TAP shows row %0d for passing macro %0d", what,
                                                             tap_status[4 + 9 * k +: 8], k));
      end
    end
    reg_expect(REG_STATUS, 32'h0, $sformatf("%s: tracker disabled after BIST", what), 32'h5);
    reg_expect(REG_CTRL, 32'h0, $sformatf("%s: enable clear after BIST", what), 32'h1);
  endtask

  // an injected fault fails exactly its macro, at its row, seen over AXI4-Lite and the TAP
  task automatic check_bist_fault(string what, int macro, int row, bit through_tap = 1);
    bit [31:0] status;
    bit [31:0] result;
    bit [127:0] tap_status;
    reg_read(REG_BIST_STATUS, status);
    check(status[2:0] == 3'b010, $sformatf("%s: BIST_STATUS %h, expected done and not all pass", what, status));
    check(status[15:8] == 8'(bist_runs_expected), $sformatf("%s: %0d runs completed, expected %0d", what, status[15:8], bist_runs_expected));
    for (int k = 0; k < 13; k++) begin
      reg_read(REG_BIST_RESULT + 12'(4 * k), result);
      if (k == macro) begin
        check(result[0] && result[15:8] == 8'(row),
              $sformatf("%s: macro %0d reads fail %0d row %0d, expected a fault at row %0d", what, k, result[0], result[15:8], row));
      end else begin
        check(result[15:0] == 16'h0, $sformatf("%s: macro %0d reads fail %0d row %0d, expected a pass", what, k, result[0], result[15:8]));
      end
    end
    if (through_tap) begin
      tap_bist_status(tap_status);
      check(tap_status[2:0] == 3'b010, $sformatf("%s: TAP BIST status %b, expected done and not all pass", what, tap_status[2:0]));
      for (int k = 0; k < 13; k++) begin
        if (k == macro) begin
          check(tap_status[3 + 9 * k] && tap_status[4 + 9 * k +: 8] == 8'(row),
                $sformatf("%s: TAP shows macro %0d fail %0d row %0d, expected a fault at row %0d", what, k,
                          tap_status[3 + 9 * k], tap_status[4 + 9 * k +: 8], row));
        end else begin
          check(tap_status[3 + 9 * k +: 9] == 9'h0, $sformatf("%s: TAP shows macro %0d fail %0d row %0d, expected a pass", what, k,
                                                               tap_status[3 + 9 * k], tap_status[4 + 9 * k +: 8]));
        end
      end
    end
    reg_expect(REG_STATUS, 32'h0, $sformatf("%s: tracker disabled after BIST", what), 32'h5);
  endtask

  task automatic check_bist_aborted(string what);
    bit [31:0] status;
    wait_cycles(16);
    reg_read(REG_BIST_STATUS, status);
    check(status[1:0] == 2'b00, $sformatf("%s: BIST_STATUS %h, expected neither running nor done", what, status));
    reg_expect(REG_STATUS, 32'h0, $sformatf("%s: tracker disabled after abort", what), 32'h5);
    check(evt_ready !== 1'b1, $sformatf("%s: evt_ready high after an aborted run", what));
  endtask

  task automatic check_bist_busy(string what);
    bit [31:0] status;
    int resp;
    reg_read(REG_BIST_STATUS, status);
    check(status[0], $sformatf("%s: BIST not running", what));
    reg_read(REG_STATUS, status);
    check(status[2], $sformatf("%s: STATUS does not show BIST running", what));
    axi_write(REG_WIN_CMD, window_command(1, TABLE_OBJECT, 5), resp);
    check(resp == RESP_SLVERR, $sformatf("%s: window write during BIST returned %0d", what, resp));
    check(evt_ready !== 1'b1 && swp_valid !== 1'b1, $sformatf("%s: event or swap bus active during BIST", what));
  endtask

  // a run is under way before it is aborted
  task automatic expect_bist_running(string what);
    bit [31:0] status;
    wait_cycles(300);
    reg_read(REG_BIST_STATUS, status);
    check(status[0], $sformatf("%s: BIST not running before the abort (BIST_STATUS %h)", what, status));
  endtask

  // no swap or accepted event while a run owns the macros
  bit bist_quiet_watch = 0;

  initial begin
    forever begin
      @(negedge clk);
      #(sample_delay);
      if (bist_quiet_watch) begin
        check(swp_valid !== 1'b1, "swap sent during BIST");
        check(!(evt_valid && evt_ready === 1'b1), "event accepted during BIST");
      end
    end
  end

  task automatic small_table(int objects, int routes);
    model.clear_tables();
    build_spread(objects, routes);
    model.build_trie();
    model.settle();
  endtask

  task automatic reload(int route_rows);
    model.build_trie();
    load_tables(route_rows);
  endtask

  // fault injected over AXI4-Lite: macro 12 (trie level 6), row 43, at the top of the TAP register
  localparam int INJECT_MACRO = 12;
  localparam int INJECT_ROW = 43;

  // Inject set during the last element, after the element before it has read row 255, fails
  // only the last read of the run. Its compare comes in the last cycles of the drain, so the
  // pass flag must wait for it.
  localparam int LATE_INJECT_MACRO = 4;
  localparam int LATE_INJECT_ROW = 255;
  localparam int LATE_INJECT_CYCLE = 4700;

  // STATUS is read every fourth aclk cycle, so four runs with the polls one aclk apart sample
  // every aclk cycle at the end of a run. The polls begin about 70 cycles before done.
  localparam int END_PHASES = 4;
  localparam int END_POLL_CYCLE = 5050;

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(negedge clk);
    end
  endtask

  // an enable written during an AXI4-Lite run reads back until the run ends, and the run ends
  // with the tracker disabled
  task automatic bist_end_phase(int phase);
    string what;
    longint start;
    longint done_cycle;
    longint last_running;
    bit [31:0] status;
    what = $sformatf("end of run %0d", phase);
    reg_write(REG_BIST_CTRL, 32'h1);
    start = cycle;
    wait_cycles(1000);
    set_ctrl(CTRL_ENABLE);
    wait_until(start + LATE_INJECT_CYCLE);
    reg_write(REG_BIST_CTRL, 32'h4 | (32'(LATE_INJECT_MACRO) << 4) | (32'(LATE_INJECT_ROW) << 8));
    wait_until(start + END_POLL_CYCLE + 2 * phase);
    last_running = -1;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[2]) begin
        break;
      end
      last_running = cycle - start;
      check(status[0], $sformatf("%s: enable cleared while the run still goes (STATUS %h)", what, status));
      if (cycle > start + 6000) begin
        fail($sformatf("%s: run still going %0d cycles after the start", what, cycle - start));
        break;
      end
    end
    check(last_running >= 0, $sformatf("%s: the run ended before the STATUS polls began", what));
    wait_bist(what, done_cycle, status);
    bist_runs_expected++;
    $display("%s: last STATUS with running returned %0d cycles after the start", what, last_running);
    check_bist_fault(what, LATE_INJECT_MACRO, LATE_INJECT_ROW, 0);
    reg_write(REG_BIST_CTRL, 32'h0);
  endtask

  task automatic test_bist();
    longint start;
    longint done_cycle;
    bit [31:0] status;
    bit [31:0] earlier;
    bit [31:0] inject;
    bit [127:0] tap_status;
    int held_events;
    watchdog_cycles = 200000;
    small_table(32, 16);
    startup();
    reg_expect(REG_STATUS, 32'h0, "STATUS enabled bit after reset", 32'h1);
    reg_read(REG_BIST_STATUS, earlier);
    bist_runs_expected = int'(earlier[15:8]);

    // from the TAP on an idle tracker; aresetn alone leaves the run going
    tap_bist_command(2'b01);
    start = tap_update_cycle;
    $display("BIST from the TAP: Update-DR of BIST_CTRL with start set at cycle %0d", start);
    do begin
      reg_read(REG_BIST_STATUS, status);
    end while (!status[0] && cycle < start + 1000);
    $display("FIGURE bist_start_ns %0d", longint'($realtime));
    wait_cycles(200);
    bist_quiet_watch = 1;
    check_bist_busy("TAP BIST");
    wait_cycles(1);
    aresetn = 0;
    #(8 * period_ns);
    aresetn = 1;
    wait_cycles(8);
    tap_bist_status(tap_status);
    check(tap_status[1:0] == 2'b01, $sformatf("TAP BIST: TAP status %b during the run, expected running", tap_status[1:0]));
    check(tap_status[119:3] == '0, $sformatf("TAP BIST: fail and address bits %h while done is clear", tap_status[119:3]));
    wait_bist("TAP BIST", done_cycle, status);
    $display("FIGURE bist_end_ns %0d", longint'($realtime));
    bist_quiet_watch = 0;
    bist_runs_expected++;
    $display("BIST from the TAP: %0d cycles from Update-DR to done", done_cycle - start);
    $display("FIGURE mbist_cycles %0d", done_cycle - start);
    check_bist_pass("TAP BIST", 1);

    // over AXI4-Lite with a fault injected; trst_n alone leaves the run going
    inject = 32'h1 | 32'h4 | (32'(INJECT_MACRO) << 4) | (32'(INJECT_ROW) << 8);
    reg_write(REG_BIST_CTRL, inject);
    start = cycle;
    wait_cycles(100);
    check_bist_busy("AXI BIST");
    reg_expect(REG_BIST_CTRL, inject & 32'hFFFC, "BIST_CTRL keeps the inject fields, start reads zero", 32'hFFFF);
    trst_n = 0;
    #(40.0);
    trst_n = 1;
    wait_bist("AXI BIST", done_cycle, status);
    bist_runs_expected++;
    $display("BIST over AXI4-Lite with a fault in macro %0d row %0d: %0d cycles", INJECT_MACRO, INJECT_ROW, done_cycle - start);
    check_bist_fault("AXI BIST with inject", INJECT_MACRO, INJECT_ROW);
    reg_write(REG_BIST_CTRL, 32'h0);
    reg_expect(REG_BIST_CTRL, 32'h0, "inject cleared", 32'hFFFF);

    // from the TAP during a table change: accepted work drains, the rest waits
    $display("bist: start during a change at cycle %0d", cycle);
    reload(16);
    begin_phase();
    enable_tracker();
    swap_ready_percent = 60;
    event_gap_percent = 80;
    for (int round = 1; round <= 16; round++) begin
      for (int r = 0; r < 16; r++) begin
        send_event(update_event(r, round_adj(r, round)));
      end
    end
    wait (first_accept_cycle >= 0);
    tap_bist_command(2'b01);
    $display("bist: start from the TAP at cycle %0d, %0d events accepted", tap_update_cycle, events_accepted);
    held_events = event_queue.size();
    check(held_events > 0, "BIST during a change: the change ended before the start");

    // the run may report running while it waits for the drain, so swaps are refused only
    // once every swap of the accepted events is out
    do begin
      reg_read(REG_BIST_STATUS, status);
    end while (!status[0] && cycle < watchdog_cycles);
    start = cycle;
    while (swap_log.size() < model.swap_log.size()) begin
      @(negedge clk);
      if (cycle - start > 10000) begin
        fail($sformatf("BIST during a change: %0d of %0d swaps of the accepted events arrived",
                       swap_log.size(), model.swap_log.size()));
        break;
      end
    end
    wait_cycles(4);
    bist_quiet_watch = 1;
    check_bist_busy("BIST during a change");
    wait_bist("BIST during a change", done_cycle, status);
    bist_quiet_watch = 0;
    bist_runs_expected++;
    check_bist_pass("BIST during a change", 0);
    check_objects("change before BIST");
    check(event_queue.size() > 0, "BIST during a change: no events left waiting");
    $display("BIST during a change: %0d events accepted, %0d held back", accepted_log.size(), event_queue.size());

    // tables are rewritten, and the rest of the change goes through
    $display("bist: rest of the change at cycle %0d", cycle);
    reload(16);
    begin_phase();
    enable_tracker();
    wait_quiet("change after BIST");
    check_objects("change after BIST");
    check_tables("tables after BIST", 16, 0);
    event_gap_percent = 0;
    swap_ready_percent = 100;

    // abort by trst_n of a TAP run, and by aresetn of an AXI run
    $display("bist: aborts at cycle %0d", cycle);
    wait_idle("before aborts");
    tap_bist_command(2'b01);
    expect_bist_running("trst_n abort");
    #(3.1);
    trst_n = 0;
    #(40.0);
    trst_n = 1;
    check_bist_aborted("trst_n abort");
    tap_check_idcode("IDCODE after trst_n");
    tap_check_idcode_paused("IDCODE after trst_n");

    reg_write(REG_BIST_CTRL, 32'h1);
    expect_bist_running("aresetn abort");
    wait_cycles(1);
    #(0.3);
    aresetn = 0;
    #(8 * period_ns);
    aresetn = 1;
    wait_cycles(8);
    check_bist_aborted("aresetn abort");

    // abort commands and the core reset
    tap_bist_command(2'b01);
    expect_bist_running("TAP abort command");
    tap_bist_command(2'b10);
    check_bist_aborted("TAP abort command");

    reg_write(REG_BIST_CTRL, 32'h1);
    expect_bist_running("AXI abort command");
    reg_write(REG_BIST_CTRL, 32'h2);
    check_bist_aborted("AXI abort command");

    reg_write(REG_BIST_CTRL, 32'h1);
    expect_bist_running("core reset abort");
    pulse_core_reset(8, 0.21);
    check_bist_aborted("core reset abort");

    // after a core reset, a start over AXI4-Lite runs to the end
    reg_read(REG_BIST_STATUS, status);
    bist_runs_expected = int'(status[15:8]);
    reg_write(REG_BIST_CTRL, 32'h1);
    expect_bist_running("AXI BIST after a core reset");
    wait_bist("AXI BIST after a core reset", done_cycle, status);
    bist_runs_expected++;
    check_bist_pass("AXI BIST after a core reset", 1);

    // a TAP start right after a core reset begins one run, and a TAP abort still ends a run
    tap_instruction(4'b0010);
    pulse_core_reset(8, 0.37);
    begin
      bit [127:0] unused;
      tap_shift_dr(2, 128'b01, unused);
    end
    reg_read(REG_BIST_STATUS, status);
    bist_runs_expected = int'(status[15:8]);
    check(status[0], $sformatf("TAP BIST after a core reset: not running (BIST_STATUS %h)", status));
    wait_bist("TAP BIST after a core reset", done_cycle, status);
    bist_runs_expected++;
    wait_cycles(300);
    reg_read(REG_BIST_STATUS, status);
    check(!status[0], $sformatf("TAP BIST after a core reset: a second run began (BIST_STATUS %h)", status));
    check_bist_pass("TAP BIST after a core reset", 1);
    tap_bist_command(2'b01);
    expect_bist_running("TAP abort after a core reset");
    tap_bist_command(2'b10);
    check_bist_aborted("TAP abort after a core reset");

    // end of a run, sampled in every aclk cycle
    for (int phase = 0; phase < END_PHASES; phase++) begin
      bist_end_phase(phase);
    end

    tap_status_after_stopped_tck();
  endtask

  function automatic bit [31:0] inject_word(int macro, int row);
    return 32'h4 | (32'(macro) << 4) | (32'(row) << 8);
  endfunction

  // a run over AXI4-Lite with a fault injected, read over AXI4-Lite only
  task automatic axi_bist_fault(string what, int macro, int row);
    longint done_cycle;
    bit [31:0] status;
    reg_write(REG_BIST_CTRL, 32'h1 | inject_word(macro, row));
    wait_bist(what, done_cycle, status);
    bist_runs_expected++;
    check_bist_fault(what, macro, row, 0);
  endtask

  // Runs that start and end while tck is stopped in Run-Test/Idle. Once tck runs again, every
  // capture of BIST_STATUS shows the newest run, never the one read before tck stopped.
  task automatic tap_status_after_stopped_tck();
    longint done_cycle;
    bit [31:0] status;
    $display("bist: TAP reads after runs with tck stopped, at cycle %0d", cycle);
    wait_cycles(20);

    // a failing run read through the TAP, then another fault over AXI4-Lite with tck stopped
    axi_bist_fault("stopped tck, first run", 2, 17);
    check_bist_fault("stopped tck, first run", 2, 17, 1);
    tck_run = 0;
    wait_cycles(200);
    axi_bist_fault("stopped tck, AXI run", 9, 5);
    wait_cycles(100);
    tck_run = 1;
    check_bist_fault("stopped tck, AXI run read through the TAP", 9, 5, 1);
    check_bist_fault("stopped tck, AXI run, second capture", 9, 5, 1);

    // a passing run, then a failing run started from the TAP just before tck stops
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist("stopped tck, passing run", done_cycle, status);
    bist_runs_expected++;
    check_bist_pass("stopped tck, passing run", 1);
    reg_write(REG_BIST_CTRL, inject_word(0, 200));
    tap_bist_command(2'b01);
    tck_run = 0;
    wait_bist("stopped tck, TAP run", done_cycle, status);
    bist_runs_expected++;
    check_bist_fault("stopped tck, TAP run over AXI4-Lite", 0, 200, 0);
    wait_cycles(100);
    tck_run = 1;
    check_bist_fault("stopped tck, TAP run read through the TAP", 0, 200, 1);

    // two runs while tck is stopped, the second passing
    tck_run = 0;
    wait_cycles(100);
    axi_bist_fault("stopped tck, two runs, first", 6, 99);
    reg_write(REG_BIST_CTRL, 32'h1);
    wait_bist("stopped tck, two runs, second", done_cycle, status);
    bist_runs_expected++;
    wait_cycles(100);
    tck_run = 1;
    check_bist_pass("stopped tck, two runs, read through the TAP", 1);
    reg_write(REG_BIST_CTRL, 32'h0);
  endtask

  //------------------------------------------------------------------
  // resets
  //------------------------------------------------------------------

  // background AXI traffic: ID reads and window reads of rows that do not change
  bit axi_traffic = 0;
  bit tap_traffic = 0;

  int background_running = 0;

  task automatic wait_background();
    while (background_running != 0) begin
      @(negedge clk);
    end
  endtask

  task automatic axi_background();
    bit [31:0] data;
    int resp;
    background_running++;
    while (axi_traffic) begin
      axi_read(REG_ID, data, resp);
      if (resp != RESP_LOST) begin
        check(resp == RESP_OKAY && data == ID_VALUE, $sformatf("background ID read gave %h/%0d", data, resp));
      end
      wait_cycles(random_below(6));
    end
    background_running--;
  endtask

  task automatic tap_background();
    bit [127:0] data;
    background_running++;
    while (tap_traffic) begin
      tap_reset_by_tms();
      tap_shift_dr(8, '0, data);
      if (trst_n) begin
        check(data[7:0] == IDCODE_VALUE[7:0] || data[7:0] == 0, $sformatf("background IDCODE read gave %h", data[7:0]));
      end
    end
    background_running--;
  endtask

  // every route word keeps its fields and its adjacency is one the events gave it
  function bit route_history(int r, bit [19:0] adj, int rounds);
    for (int round = 0; round <= rounds; round++) begin
      if (adj == round_adj(r, round)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // After a core reset in mid-traffic the tables hold each route and object either before or
  // after any accepted event. The model takes the route adjacencies read back, and the resync
  // must then give every valid object one swap with its looked-up value.
  task automatic recover_after_core_reset(string what, int route_rows, int rounds);
    bit [255:0] word;
    for (int r = 0; r < route_rows; r++) begin
      route_t expected;
      route_t found;
      win_read_row(TABLE_ROUTE, r, word);
      found = unpack_route(word[127:0]);
      expected = model.routes[r];
      check(found.prefix == expected.prefix && found.length == expected.length && found.valid == expected.valid &&
            found.head == expected.head && found.tail == expected.tail && found.head_valid == expected.head_valid &&
            found.tail_valid == expected.tail_valid && !found.recursive,
            $sformatf("%s: route %0d word %h damaged", what, r, word[127:0]));
      check(route_history(r, found.adj, rounds), $sformatf("%s: route %0d adjacency %h was never given", what, r, found.adj));
      model.routes[r].adj = found.adj;
    end
    for (int o = 0; o < NUM_OBJECTS; o++) begin
      object_t expected;
      object_t found;
      if (!model.objects[o].valid) begin
        continue;
      end
      win_read_row(TABLE_OBJECT, o, word);
      found = unpack_object(word[127:0]);
      expected = model.objects[o];
      check(found.addr == expected.addr && found.next == expected.next && found.prev == expected.prev &&
            found.next_valid == expected.next_valid && found.prev_valid == expected.prev_valid &&
            found.carried_valid == expected.carried_valid && found.valid && found.resolved == expected.resolved,
            $sformatf("%s: object %0d word %h damaged", what, o, word[127:0]));
      if (expected.resolved) begin
        check(found.route == expected.route && route_history(found.route, found.adj, rounds),
              $sformatf("%s: object %0d holds route %0d adjacency %h", what, o, found.route, found.adj));
      end
      model.objects[o].adj = expected.resolved ? found.adj : expected.adj;
      current_adj[o] = model.objects[o].adj;
      current_route[o] = model.objects[o].route;
      current_unresolved[o] = !model.objects[o].resolved;
    end
  endtask

  task automatic resync_and_check(string what, int route_rows);
    int resp;
    bit [31:0] data;
    reg_expect(REG_UNRES_LIST, 32'h0, $sformatf("%s: UNRES_LIST cleared", what), 32'h04000400);
    reg_expect(REG_SKIPPED_ROUTE, 32'h0, $sformatf("%s: SKIPPED_ROUTE cleared", what), 32'h80000000);
    reg_expect(REG_SWAPS, 32'h0, $sformatf("%s: SWAPS cleared", what));
    reg_expect(REG_EVT_ACCEPTED, 32'h0, $sformatf("%s: EVT_ACCEPTED cleared", what));
    reg_expect(REG_STATUS, 32'h0, $sformatf("%s: tracker disabled", what), 32'h1);
    model.find_unresolved_ends();
    write_unresolved_list();
    begin_phase();
    enable_tracker(1);
    finish_resync(what);
    check_swap_counts = 1;
    check_objects(what);
    begin
      int missing;
      int missing_unchanged;
      missing = 0;
      missing_unchanged = 0;
      foreach (model.objects[o]) begin
        if (model.objects[o].valid && swap_count[o] == 0) begin
          missing++;
          if (!model.touched[o]) begin
            missing_unchanged++;
          end
        end
      end
      check(missing == 0, $sformatf("%s: %0d valid objects got no resync swap, %0d of them unchanged", what,
                                    missing, missing_unchanged));
    end
    check_tables($sformatf("%s tables", what), route_rows, 1);
  endtask

  task automatic core_reset_in_traffic(string what, int route_rows, int reset_cycles, real offset, int rounds_before,
                                       int rounds);
    bit [71:0] ignored[$];
    longint fire_at;
    model_follows_events = 0;
    swap_checks = 0;
    for (int round = rounds_before + 1; round <= rounds; round++) begin
      for (int r = 0; r < route_rows; r++) begin
        send_event(update_event(r, round_adj(r, round)));
      end
    end
    wait (first_accept_cycle >= 0);
    fire_at = cycle + 40 + random_below(200);
    while (cycle < fire_at) begin
      @(negedge clk);
    end
    #(offset);
    rst_n = 0;
    wait_cycles(reset_cycles);
    #(offset);
    event_queue.delete();
    @(negedge clk);
    rst_n = 1;

    // an event is offered in the first cycle after release and must wait for enable
    evt_valid = 1;
    evt_data = walk_event(0);
    model.reset_core();
    swap_sequence = 0;
    swaps_since_reset = 0;
    forget_staging();
    wait_cycles(24);
    check(events_accepted == longint'(accepted_log.size()), "event log out of step");
    evt_valid = 0;
    swap_checks = 1;
    model_follows_events = 1;
  endtask

  task automatic test_resets();
    bit [31:0] data;
    int resp;
    bit [127:0] tap_data;
    int transfer;
    watchdog_cycles = 100000;
    small_table(40, 8);
    bring_up(8);

    // core reset alone in mid-traffic, AXI and TAP busy beside it
    axi_traffic = 1;
    tap_traffic = 1;
    swap_ready_percent = 70;
    fork
      axi_background();
      tap_background();
    join_none
    begin_phase();
    core_reset_in_traffic("rst_n alone", 8, 8, 0.37, 0, 4);
    check(evt_ready !== 1'b1, "rst_n alone: evt_ready high while disabled");
    axi_traffic = 0;
    tap_traffic = 0;
    wait_background();
    recover_after_core_reset("rst_n alone", 8, 4);
    resync_and_check("resync after rst_n", 8);

    // AXI reset alone: the core carries on and the model follows it exactly
    begin_phase();
    swap_ready_percent = 80;
    for (int r = 0; r < 8; r++) begin
      send_event(update_event(r, round_adj(r, 5)));
    end
    fork
      begin
        wait_cycles(30 + random_below(40));
        #(0.41);
        aresetn = 0;
        axi_abort = 1;
        repeat (8) @(negedge clk);
        @(negedge clk);
        aresetn = 1;
        axi_abort = 0;
      end
      begin
        bit [255:0] word;
        int r;
        for (int i = 0; i < 40 && aresetn; i++) begin
          axi_read(REG_EVT_ACCEPTED, data, r);
        end
      end
    join
    // first aclk cycle after release
    axi_read(REG_ID, data, resp);
    check(resp == RESP_OKAY && data == ID_VALUE, $sformatf("aresetn alone: first read after release gave %h/%0d", data, resp));
    wait_quiet("aresetn alone");
    check_objects("aresetn alone");
    check_tables("aresetn alone tables", 8, 1);
    check_counters("aresetn alone counters", walk_tolerance());

    // a window write cut by aresetn either lands whole or not at all
    begin
      bit [255:0] earlier;
      bit [255:0] after;
      bit [255:0] word;
      int unused_object;
      unused_object = 700;
      win_read_row(TABLE_OBJECT, unused_object, earlier);
      word = '0;
      word[31:0] = 32'hC0A80001;
      word[94] = 0;
      for (int i = 0; i < 4; i++) begin
        reg_write(REG_WIN_DATA + 12'(4 * i), word[32 * i +: 32]);
      end
      fork
        axi_write(REG_WIN_CMD, window_command(1, TABLE_OBJECT, unused_object), resp);
        begin
          axi_drive_point();
          axi_drive_point();
          aresetn = 0;
          axi_abort = 1;
          wait_cycles(8);
          aresetn = 1;
          axi_abort = 0;
        end
      join
      forget_staging();
      wait_cycles(40);
      win_read_row(TABLE_OBJECT, unused_object, after);
      check(after[127:0] == earlier[127:0] || after[127:0] == word[127:0],
            $sformatf("window write cut by aresetn left %h", after[127:0]));
      win_write_row(TABLE_OBJECT, unused_object, earlier);
    end

    // TAP reset alone while shifting, then the first edge after release is used
    tap_reset_by_tms();
    tap_instruction(4'b1111);
    tap_move(1);
    tap_move(0);
    tap_move(0);
    repeat (5) begin
      bit tdo;
      tap_step(0, 1, tdo);
    end
    @(negedge tck);
    #(5.0);
    trst_n = 0;
    #(40.0);
    tap_tms = 0;
    trst_n = 1;
    @(posedge tck);
    tap_check_idcode("trst_n alone");

    // TAP reset with tck stopped: the instruction is shifted from the first edge on
    tap_instruction(4'b1111);
    @(negedge tck);
    tck_run = 0;
    #(100.0);
    trst_n = 0;
    #(40.0);
    trst_n = 1;
    #(60.0);
    tap_tms = 0;
    tap_tdi = 0;
    tck_run = 1;
    @(posedge tck);
    tap_instruction(4'b1111);
    tap_shift_dr(8, {120'b0, 8'b1011_0110}, tap_data);
    check(tap_data[0] == 1'b0 && tap_data[7:1] == 7'b011_0110,
          $sformatf("BYPASS after a reset with tck stopped gave %b", tap_data[7:0]));
    tap_reset_by_tms();
    tap_check_idcode("after tck stopped");

    // all three resets at their minimum lengths from a random state
    for (int trial = 0; trial < 4; trial++) begin
      string what;
      what = $sformatf("resets together %0d", trial);
      begin_phase();
      swap_ready_percent = 50 + random_below(50);
      model_follows_events = 0;
      swap_checks = 0;
      for (int r = 0; r < 8; r++) begin
        send_event(update_event(r, round_adj(r, 6 + trial)));
      end
      axi_traffic = 1;
      tap_traffic = 1;
      fork
        axi_background();
        tap_background();
      join_none
      wait_cycles(20 + random_below(300));
      fork
        begin
          #(real'(random_below(1000)) / 100.0);
          rst_n = 0;
          #(8 * period_ns);
          rst_n = 1;
        end
        begin
          #(real'(random_below(1000)) / 100.0);
          aresetn = 0;
          axi_abort = 1;
          #(8 * period_ns);
          aresetn = 1;
          axi_abort = 0;
        end
        begin
          #(real'(random_below(1000)) / 100.0);
          trst_n = 0;
          #(40.0);
          trst_n = 1;
        end
      join
      axi_traffic = 0;
      tap_traffic = 0;
      event_queue.delete();
      model.reset_core();
      swap_sequence = 0;
      swaps_since_reset = 0;
      forget_staging();
      wait_background();
      wait_cycles(16);
      reg_expect(REG_ID, ID_VALUE, $sformatf("%s: ID", what));
      reg_expect(REG_STATUS, 32'h0, $sformatf("%s: tracker disabled", what), 32'h1);
      reg_expect(REG_EVT_ACCEPTED, 32'h0, $sformatf("%s: counters cleared", what));
      tap_reset_by_tms();
      tap_check_idcode(what);
      check(evt_ready !== 1'b1 && swp_valid !== 1'b1, $sformatf("%s: buses active while disabled", what));
      swap_checks = 1;
      model_follows_events = 1;
      recover_after_core_reset(what, 8, 6 + trial);
      resync_and_check($sformatf("%s resync", what), 8);
    end

    // resets in each cycle of an AXI access that crosses into the core clock
    transfer = 0;
    for (int target = 0; target < 3; target++) begin
      for (int offset = 0; offset < 14; offset++) begin
        bit [31:0] old_value;
        bit [31:0] new_value;
        bit [31:0] after;
        string what;
        what = $sformatf("reset %0d at cycle %0d of a transfer", target, offset);
        old_value = 32'h1000 + 32'(offset);
        new_value = 32'h5A00 + 32'(offset);
        reg_write(REG_WIN_DATA, old_value);
        fork
          axi_write(REG_WIN_DATA, new_value, resp);
          begin
            axi_drive_point();
            wait_cycles(offset);
            #(0.13);
            if (target != 1) begin
              rst_n = 0;
            end
            if (target != 0) begin
              aresetn = 0;
              axi_abort = 1;
            end
            #(8 * period_ns);
            rst_n = 1;
            aresetn = 1;
            axi_abort = 0;
          end
        join
        wait_cycles(12);
        model.reset_core();
        swap_sequence = 0;
        swaps_since_reset = 0;
        forget_staging();
        reg_read(REG_WIN_DATA, after);
        if (resp == RESP_OKAY) begin
          transfer++;
          check(after == new_value, $sformatf("%s: write answered OKAY but reads %h", what, after));
        end else begin
          check(after == new_value || after == old_value, $sformatf("%s: register reads %h", what, after));
          if (target == 0) begin
            check(resp == RESP_SLVERR || resp == RESP_OKAY, $sformatf("%s: core reset lost the response", what));
          end
        end
        reg_expect(REG_ID, ID_VALUE, $sformatf("%s: next access", what));
      end
    end
    $display("resets: %0d of 42 cut transfers completed", transfer);
  endtask

  //------------------------------------------------------------------
  // core reset in mid-traffic, resync, unresolved objects
  //------------------------------------------------------------------

  function void manual_route(int r, bit [31:0] prefix, int length, bit [19:0] adj, bit in_trie);
    model.routes[r] = '0;
    model.routes[r].prefix = prefix;
    model.routes[r].length = 6'(length);
    model.routes[r].adj = adj;
    model.routes[r].valid = 1;
    if (in_trie) begin
      model.add_prefix(prefix, length, r);
    end
  endfunction

  task automatic check_rows_zero(string what, int rows[$]);
    bit [255:0] word;
    foreach (rows[i]) begin
      win_read_row(TABLE_OBJECT, rows[i], word);
      check(word[127:0] == '0, $sformatf("%s: unused object row %0d reads %h", what, rows[i], word[127:0]));
    end
  endtask

  task automatic test_resync();
    int unresolved[$];
    watchdog_cycles = 100000;
    model.clear_tables();
    build_spread(64, 32, 512);
    for (int i = 0; i < 8; i++) begin
      add_object(40 + i, {8'd200, 8'(i), 16'h0101});
      unresolved.push_back(40 + i);
    end
    manual_route(40, 32'hC8000000, 8, 20'h0C800, 0);
    bring_up(64);
    reg_expect(REG_UNRES_LIST, unresolved_list_value(), "UNRES_LIST after load");

    // core reset close to a clock edge while the updater writes
    swap_ready_percent = 70;
    begin_phase();
    core_reset_in_traffic("core reset", 32, 10, period_ns / 2.0 - 0.01, 0, 3);
    recover_after_core_reset("core reset", 32, 3);
    check_rows_zero("core reset", '{0, 1, 2, 3, 256, 300, 400, 511});
    resync_and_check("resync after core reset", 64);
    check_counters("resync counters", walk_tolerance());

    // an object loaded as unresolved is found once a covering prefix arrives
    swap_ready_percent = 100;
    begin_phase();
    send_event(update_event(40, 20'h0C801));
    wait_quiet("covering route");
    model.add_prefix(32'hC8000000, 8, 40);
    rewrite_trie("covering prefix");
    send_event(make_event(KIND_WALK_UNRESOLVED, 0, 9'd0, 0, 0, 0));
    wait_quiet("walk of the unresolved list");
    check_objects("walk of the unresolved list");
    foreach (unresolved[i]) begin
      check(swap_count[unresolved[i]] == 1 && swap_last[unresolved[i]][41],
            $sformatf("unresolved object %0d was not moved to route 40", unresolved[i]));
    end

    // withdraw a route, drop its prefix, find the objects again under another index
    begin_phase();
    send_event(withdraw_event(8));
    wait_quiet("withdrawal");
    check_objects("withdrawal");
    model.remove_prefix(model.routes[8].prefix, model.routes[8].length);
    rewrite_trie("prefix removed");
    walk_command(1, 8);
    wait_quiet("objects unresolved");
    check_objects("objects unresolved");
    manual_route(50, model.routes[8].prefix, model.routes[8].length, 20'h05050, 0);
    model.routes[50].valid = 0;
    send_event(update_event(50, 20'h05050));
    wait_quiet("route under a new index");
    model.add_prefix(model.routes[50].prefix, model.routes[50].length, 50);
    rewrite_trie("prefix added under a new index");
    begin_phase();
    walk_command(2, 0);
    wait_quiet("unresolved list walked");
    check_objects("unresolved list walked");
    check_tables("resync tables", 64, 0);
    check_counters("resync end counters", walk_tolerance());
  endtask

  //------------------------------------------------------------------
  // recursion: a five-deep chain, a loop, next-hop moves, latency
  //------------------------------------------------------------------

  task automatic expect_skipped(string what, int route);
    bit [31:0] data;
    reg_read(REG_SKIPPED_ROUTE, data);
    check(data[31] && data[8:0] == 9'(route), $sformatf("%s: SKIPPED_ROUTE %h, expected route %0d", what, data, route));
  endtask

  task automatic make_stale(int object, bit [19:0] adj);
    bit [255:0] word;
    object_t stale;
    stale = model.objects[object];
    stale.adj = adj;
    word = '0;
    word[127:0] = pack_object(stale);
    hold_and_drain("stale object");
    win_update(TABLE_OBJECT, object, word);
    current_adj[object] = adj;
    set_ctrl(CTRL_ENABLE);
  endtask

  task automatic test_recursion();
    longint latency;
    bit [31:0] data;
    bit [255:0] word;
    watchdog_cycles = 30000;
    model.clear_tables();

    // chain: route 0 direct, routes 1 to 5 each through an object of the route before
    for (int r = 0; r <= 5; r++) begin
      add_route(r, 20'h01000);
      add_object(100 + r, address_in_route(r));
      add_object(110 + r, address_in_route(r));
      add_object(120 + r, address_in_route(r));
      if (r > 0) begin
        model.routes[r].recursive = 1;
        model.routes[r].next_hop = 10'(100 + r - 1);
      end
    end

    // loop of five: route 8+i through object 200+i, which sits on route 8+(i-1)
    for (int i = 0; i < 5; i++) begin
      add_route(8 + i, 20'h0AAAA);
      model.routes[8 + i].recursive = 1;
      model.routes[8 + i].next_hop = 10'(200 + i);
      add_object(200 + i, address_in_route(8 + (i + 4) % 5));
    end

    // next-hop moves and refusals
    for (int r = 16; r <= 26; r++) begin
      add_route(r, round_adj(r, 0));
    end
    add_object(300, address_in_route(20));
    add_object(301, address_in_route(20));
    add_object(302, address_in_route(21));
    add_object(310, address_in_route(24));
    add_object(311, address_in_route(24));
    add_object(312, address_in_route(25));
    add_object(313, address_in_route(26));

    // latency: one object alone on its route
    add_route(28, 20'h02800);
    add_object(400, address_in_route(28));
    bring_up(32);

    // five deep: the walk at depth 3 is skipped, the route word still changes
    begin_phase();
    send_event(update_event(0, 20'h01111));
    wait_quiet("chain");
    check_objects("chain");
    for (int r = 0; r <= 3; r++) begin
      check(swap_count[100 + r] == 1 && swap_last[100 + r][40:39] == 2'(r),
            $sformatf("chain: object %0d not swapped at depth %0d", 100 + r, r));
    end
    check(swap_count[104] == 0 && swap_count[105] == 0, "chain: objects beyond depth 3 swapped");
    expect_skipped("chain", 4);
    win_read_row(TABLE_ROUTE, 4, word);
    check(unpack_route(word[127:0]).adj == 20'h01111, $sformatf("chain: route 4 adjacency %h not written at depth 3", unpack_route(word[127:0]).adj));
    reg_expect(REG_DEPTH_SKIPS, 32'd1, "chain DEPTH_SKIPS");
    begin_phase();
    walk_command(1, 4);
    wait_quiet("chain continued");
    check_objects("chain continued");
    check(swap_count[104] == 1 && swap_last[104][40:39] == 0 && swap_count[105] == 1 && swap_last[105][40:39] == 1,
          "chain continued: depths 0 and 1 expected");
    reg_write(REG_SKIPPED_ROUTE, 32'h0);
    reg_expect(REG_SKIPPED_ROUTE, 32'h0, "SKIPPED_ROUTE cleared by a write", 32'h80000000);

    // loop: a new adjacency goes round once, skipping at depth 3
    begin_phase();
    hold_and_drain("loop set-up");
    word = '0;
    word[127:0] = pack_route(model.routes[8]);
    word[57:38] = 20'h0BBBB;
    win_update(TABLE_ROUTE, 8, word);
    set_ctrl(CTRL_ENABLE);
    walk_command(1, 8);
    wait_quiet("loop");
    check_objects("loop");
    expect_skipped("loop", 12);
    begin_phase();
    walk_command(1, 12);
    wait_quiet("loop closed");
    check_objects("loop closed");
    for (int i = 0; i < 5; i++) begin
      check(current_adj[200 + i] == 20'h0BBBB, $sformatf("loop: object %0d at %h", 200 + i, current_adj[200 + i]));
    end
    reg_expect(REG_DEPTH_SKIPS, 32'd2, "loop DEPTH_SKIPS");
    reg_write(REG_SKIPPED_ROUTE, 32'h0);

    // install, next-hop move, refusal
    begin_phase();
    send_event(recursive_event(24, 300));
    wait_quiet("install");
    send_event(recursive_event(24, 302));
    wait_quiet("next-hop move");
    send_event(recursive_event(25, 302));
    wait_quiet("refusal");
    check_objects("recursive updates");
    check(swap_count[310] == 2 && swap_count[311] == 2, "recursive updates: dependents of route 24 not swapped twice");
    reg_expect(REG_EVT_REFUSED, 32'd1, "refusal of a carried object");

    // a recursive route made direct no longer follows its old next hop
    begin_phase();
    send_event(update_event(24, 20'h02424));
    wait_quiet("recursive made direct");
    send_event(update_event(21, 20'h02121));
    wait_quiet("old next hop changes");
    check_objects("old next hop changes");
    check(swap_count[310] == 1 && swap_count[311] == 1, "old next hop: route 24 dependents followed object 302");
    send_event(recursive_event(25, 302));
    wait_quiet("next hop reused");
    send_event(withdraw_event(25));
    wait_quiet("recursive withdrawn");
    send_event(update_event(21, 20'h03131));
    wait_quiet("old next hop of a withdrawn route");
    send_event(recursive_event(26, 302));
    wait_quiet("next hop reused after withdrawal");
    check_objects("case of the stale carried route");
    reg_expect(REG_EVT_REFUSED, 32'd1, "no refusal after the carried route was cleared");

    // latency of one walk on an idle tracker
    make_stale(400, 20'h0DEAD);
    wait_idle("latency set-up");
    begin_phase();
    send_event(walk_event(28));
    wait_quiet("latency");
    check_objects("latency");
    latency = last_swap_cycle - first_accept_cycle;
    $display("walk of one route on an idle tracker: swap taken %0d cycles after the event", latency);
    $display("FIGURE walk_swap_latency_cycles %0d", latency);
    check(latency <= WALK_SWAP_LIMIT, $sformatf("walk to swap took %0d cycles, limit %0d", latency, WALK_SWAP_LIMIT));
    begin_phase();
    send_event(update_event(28, 20'h02801));
    wait_quiet("update latency");
    $display("route update on an idle tracker: swap taken %0d cycles after the event", last_swap_cycle - first_accept_cycle);

    // mark command
    make_stale(400, 20'h0BEEF);
    begin_phase();
    walk_command(3, 400);
    wait_quiet("mark command");
    check_objects("mark command");
    check(swap_count[400] == 1, "mark command: no swap");
    check_tables("recursion tables", 32, 0);
    check_counters("recursion counters", walk_tolerance());
  endtask

  //------------------------------------------------------------------
  // refused events, list errors, register and window errors
  //------------------------------------------------------------------

  task automatic list_error_walk(string what, int route, int errors_added);
    bit [31:0] before_count;
    bit [31:0] after_count;
    longint model_before;
    model_before = model.list_errors;
    reg_read(REG_LIST_ERRORS, before_count);
    send_event(walk_event(route));
    wait_quiet(what);
    reg_read(REG_LIST_ERRORS, after_count);
    check(model.list_errors == model_before + errors_added, $sformatf("%s: the model counts %0d list errors", what,
                                                                     model.list_errors - model_before));
    check(after_count == before_count + 32'(errors_added),
          $sformatf("%s: LIST_ERRORS went from %0d to %0d, expected %0d more", what, before_count, after_count, errors_added));
  endtask

  function bit [255:0] object_row(object_t o);
    bit [255:0] word;
    word = '0;
    word[127:0] = pack_object(o);
    return word;
  endfunction

  function bit [255:0] route_row(route_t r);
    bit [255:0] word;
    word = '0;
    word[127:0] = pack_route(r);
    return word;
  endfunction

  task automatic test_errors();
    bit [31:0] data;
    bit [255:0] word;
    bit [255:0] saved_objects[8];
    bit [255:0] saved_routes[2];
    int rows_beyond[2] = '{NUM_OBJECTS, 1023};
    int resp;
    object_t o;
    route_t r;
    watchdog_cycles = 50000;
    small_table(64, 12);
    for (int i = 0; i < 4; i++) begin
      add_object(500 + i, address_in_route(10));
      add_object(510 + i, address_in_route(11));
    end
    model.build_trie();
    model.settle();
    bring_up(16);
    swap_ready_percent = 50;

    // refused events change nothing and still count as accepted; object 600 is written as not valid
    win_update(TABLE_OBJECT, 600, '0);
    begin_phase();
    send_event(update_event(0, 20'h0FFFF) ^ {1'b1, 71'b0});
    for (int kind = 4; kind < 8; kind++) begin
      send_event(make_event(3'(kind), 0, 9'd1, 8, 32'h11000000, 20'h12345));
    end
    send_event(make_event(KIND_UPDATE, 0, 9'd2, 6'd33, model.routes[2].prefix, 20'h0ABCD));
    send_event(make_event(KIND_UPDATE, 1, 9'd3, model.routes[3].length, model.routes[3].prefix, 20'h00400 | 20'd5));
    send_event(recursive_event(6, 7));
    send_event(recursive_event(7, 7));
    send_event(recursive_event(5, 800));
    send_event(recursive_event(4, 600));
    send_event(make_event(KIND_WALK, 0, 9'd4, 6'd63, 32'hFFFFFFFF, 20'hFFFFF));
    send_event(make_event(KIND_WALK_UNRESOLVED, 0, 9'd511, 6'd63, 32'h12345678, 20'hFFFFF));
    wait_quiet("refused events");
    check_objects("refused events");
    reg_expect(REG_EVT_REFUSED, 32'd10, "refused events");
    reg_expect(REG_EVT_ACCEPTED, 32'd13, "accepted events");
    check(model.evt_refused == 10, $sformatf("the model refuses %0d events", model.evt_refused));
    check_tables("refused events tables", 16, 1);

    // a WALK mark of an object at or above NUM_OBJECTS is ignored; with 1,024 objects every
    // 10-bit number names an object, so the checks beyond the range are left out
    if (NUM_OBJECTS < 1024) begin
      begin_phase();
      reg_read(REG_DEQUEUED, data);
      walk_command(3, 800);
      walk_command(3, 1023);
      wait_idle("marks beyond NUM_OBJECTS");
      reg_expect(REG_DEQUEUED, data, "WALK marks of objects 800 and 1023 dequeue nothing");
      check_objects("marks beyond NUM_OBJECTS");
    end

    // a list cut short and a list that loops
    hold_and_drain("list corruption");
    for (int i = 0; i < 4; i++) begin
      saved_objects[i] = model.table_word(TABLE_OBJECT, 500 + i);
      saved_objects[4 + i] = model.table_word(TABLE_OBJECT, 510 + i);
    end
    saved_routes[0] = model.table_word(TABLE_ROUTE, 10);
    saved_routes[1] = model.table_word(TABLE_ROUTE, 11);
    o = model.objects[501];
    o.next_valid = 0;
    win_update(TABLE_OBJECT, 501, object_row(o));
    o = model.objects[502];
    o.prev_valid = 0;
    win_update(TABLE_OBJECT, 502, object_row(o));
    r = model.routes[10];
    r.head = 500;
    r.head_valid = 1;
    r.tail = 502;
    r.tail_valid = 1;
    win_update(TABLE_ROUTE, 10, route_row(r));
    o = model.objects[510];
    o.next = 511;
    o.next_valid = 1;
    o.prev = 511;
    o.prev_valid = 1;
    win_update(TABLE_OBJECT, 510, object_row(o));
    o = model.objects[511];
    o.next = 510;
    o.next_valid = 1;
    o.prev = 510;
    o.prev_valid = 1;
    win_update(TABLE_OBJECT, 511, object_row(o));
    o = model.objects[512];
    o.next = 513;
    o.next_valid = 1;
    o.prev = 513;
    o.prev_valid = 1;
    win_update(TABLE_OBJECT, 512, object_row(o));
    o = model.objects[513];
    o.next = 512;
    o.next_valid = 1;
    o.prev = 512;
    o.prev_valid = 1;
    win_update(TABLE_OBJECT, 513, object_row(o));
    r = model.routes[11];
    r.head = 510;
    r.head_valid = 1;
    r.tail = 513;
    r.tail_valid = 1;
    win_update(TABLE_ROUTE, 11, route_row(r));
    if (NUM_OBJECTS < 1024) begin
      r = model.routes[12];
      r.head = 800;
      r.head_valid = 1;
      r.tail = 800;
      r.tail_valid = 1;
      win_update(TABLE_ROUTE, 12, route_row(r));
    end
    set_ctrl(CTRL_ENABLE);
    begin_phase();
    list_error_walk("list cut short", 10, 0);
    list_error_walk("looping list", 11, 1);
    if (NUM_OBJECTS < 1024) begin
      list_error_walk("list end naming no object", 12, 1);
    end
    check_objects("list errors");

    // repaired lists walk cleanly
    hold_and_drain("list repair");
    for (int i = 0; i < 4; i++) begin
      win_update(TABLE_OBJECT, 500 + i, saved_objects[i]);
      win_update(TABLE_OBJECT, 510 + i, saved_objects[4 + i]);
    end
    win_update(TABLE_ROUTE, 10, saved_routes[0]);
    win_update(TABLE_ROUTE, 11, saved_routes[1]);
    win_update(TABLE_ROUTE, 12, route_row('0));
    set_ctrl(CTRL_ENABLE);
    reg_read(REG_LIST_ERRORS, data);
    send_event(update_event(10, 20'h0A0A0));
    send_event(update_event(11, 20'h0B0B0));
    wait_quiet("repaired lists");
    check_objects("repaired lists");
    reg_expect(REG_LIST_ERRORS, data, "no list error after repair");
    check_tables("list tables", 16, 0);

    // window errors have no effect
    win_read_row(TABLE_ROUTE, 3, word);
    for (int t = 9; t < 16; t++) begin
      axi_write(REG_WIN_CMD, window_command(1, t, 0), resp);
      check(resp == RESP_SLVERR, $sformatf("window table %0d returned %0d", t, resp));
    end
    axi_write(REG_WIN_CMD, window_command(1, TABLE_ROUTE, 512), resp);
    check(resp == RESP_SLVERR, $sformatf("route row 512 returned %0d", resp));
    axi_write(REG_WIN_CMD, window_command(1, TABLE_LEVEL0, 256), resp);
    check(resp == RESP_SLVERR, $sformatf("level 0 row 256 returned %0d", resp));
    for (int t = 3; t <= 8; t++) begin
      axi_write(REG_WIN_CMD, window_command(0, t, 64), resp);
      check(resp == RESP_SLVERR, $sformatf("table %0d row 64 returned %0d", t, resp));
    end

    // object rows at or above NUM_OBJECTS name no object
    reg_write(REG_WIN_DATA, 32'h0BADF00D);
    if (NUM_OBJECTS < 1024) begin
      foreach (rows_beyond[i]) begin
        axi_write(REG_WIN_CMD, window_command(1, TABLE_OBJECT, rows_beyond[i]), resp);
        check(resp == RESP_SLVERR, $sformatf("window write of object row %0d returned %0d", rows_beyond[i], resp));
        axi_write(REG_WIN_CMD, window_command(0, TABLE_OBJECT, rows_beyond[i]), resp);
        check(resp == RESP_SLVERR, $sformatf("window read of object row %0d returned %0d", rows_beyond[i], resp));
      end
    end
    reg_expect(REG_WIN_DATA, 32'h0BADF00D, "refused window reads leave the staging buffer");
    forget_staging();
    check_tables("after window errors", 16, 0);

    // register behaviour
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(12'h018, 32'h0, "unmapped register");
    reg_expect(12'hFFC, 32'h0, "unmapped register at the top");
    reg_write(12'h200, 32'hFFFFFFFF);
    reg_write(REG_WIN_DATA, 32'h11223344);
    reg_write(REG_WIN_DATA, 32'hAABBCCDD);
    begin
      int r2;
      axi_write(REG_WIN_DATA, 32'h55667788, r2, 4'b0101);
      check(r2 == RESP_OKAY, "strobed write");
    end
    reg_expect(REG_WIN_DATA, 32'hAA66CC88, "strobed write honours axi_wstrb");

    // every byte lane left out once
    begin
      int r2;
      axi_write(REG_WIN_DATA, 32'h01020304, r2, 4'b1011);
      check(r2 == RESP_OKAY, "strobed write without byte 2");
      reg_expect(REG_WIN_DATA, 32'h01660304, "byte 2 kept when its strobe is low");
      axi_write(REG_WIN_DATA, 32'hFFEEDDCC, r2, 4'b0100);
      check(r2 == RESP_OKAY, "strobed write of byte 2 only");
      reg_expect(REG_WIN_DATA, 32'h01EE0304, "only byte 2 written");
      axi_write(REG_WIN_DATA + 12'h4, 32'h11223344, r2);
      axi_write(REG_WIN_DATA + 12'h4, 32'h99887766, r2, 4'b0111);
      reg_expect(REG_WIN_DATA + 12'h4, 32'h11887766, "byte 3 kept when its strobe is low");
      axi_write(REG_WIN_DATA + 12'h4, 32'h55AA55AA, r2, 4'b1110);
      reg_expect(REG_WIN_DATA + 12'h4, 32'h55AA5566, "byte 0 kept when its strobe is low");
      axi_write(REG_WIN_DATA + 12'h4, 32'h00000000, r2, 4'b1101);
      reg_expect(REG_WIN_DATA + 12'h4, 32'h00005500, "byte 1 kept when its strobe is low");
      axi_write(REG_WIN_DATA + 12'h4, 32'hFFFFFFFF, r2, 4'b0000);
      reg_expect(REG_WIN_DATA + 12'h4, 32'h00005500, "no byte written without strobes");
    end
    forget_staging();
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL reads enable only");
    reg_write(REG_EVT_REFUSED, 32'h5);
    reg_expect(REG_EVT_REFUSED, 32'h0, "counter cleared by a write");
    model.evt_refused = 0;
    reg_read(REG_UNRES_LIST, data);
    reg_write(REG_UNRES_LIST, 32'h0401_0402);
    reg_expect(REG_UNRES_LIST, data, "UNRES_LIST write ignored while enabled and not held");

    // core registers answer SLVERR during a core reset, the AXI side does not
    fork
      begin
        rst_n = 0;
        wait_cycles(120);
        rst_n = 1;
      end
      begin
        wait_cycles(12);
        axi_read(REG_CTRL, data, resp);
        check(resp == RESP_SLVERR, $sformatf("CTRL read during core reset returned %0d", resp));
        axi_write(REG_WIN_DATA, 32'h77777777, resp);
        check(resp == RESP_SLVERR, $sformatf("WIN_DATA write during core reset returned %0d", resp));
        axi_read(REG_ID, data, resp);
        check(resp == RESP_OKAY && data == ID_VALUE, $sformatf("ID read during core reset gave %h/%0d", data, resp));
      end
    join
    model.reset_core();
    swap_sequence = 0;
    swaps_since_reset = 0;
    wait_cycles(8);
    reg_read(REG_WIN_DATA, data);
    check(data != 32'h77777777, "WIN_DATA written during core reset");
    reg_expect(REG_STATUS, 32'h0, "disabled after core reset", 32'h1);
  endtask

  //------------------------------------------------------------------
  // hold, enable, backpressure, window traffic during a change
  //------------------------------------------------------------------

  task automatic test_flow();
    bit [31:0] data;
    bit [255:0] word;
    int resp;
    watchdog_cycles = 50000;
    model.clear_tables();
    build_spread(120, 32);
    for (int i = 0; i < 4; i++) begin
      model.routes[28 + i].recursive = 1;
      model.routes[28 + i].next_hop = 10'(i);
    end
    bring_up(48);
    swap_ready_percent = 35;
    axi_ready_percent = 60;

    // backpressure on the swap bus
    begin_phase();
    for (int r = 0; r < 28; r++) begin
      send_event(update_event(r, round_adj(r, 1)));
    end
    wait_quiet("backpressure");
    check_objects("backpressure");

    // hold stops events and drains, walk commands still run
    begin_phase();
    event_gap_percent = 70;
    for (int r = 0; r < 28; r++) begin
      send_event(update_event(r, round_adj(r, 2)));
    end
    wait (events_accepted >= 8);
    set_ctrl(CTRL_ENABLE | CTRL_HOLD);
    wait_cycles(8);
    data = events_accepted;
    wait_idle("hold");
    check(events_accepted == longint'(data), "events accepted under hold");
    check(evt_ready !== 1'b1, "evt_ready high under hold");
    begin
      object_t stale;
      stale = model.objects[100];
      stale.adj = 20'h0F00D;
      win_update(TABLE_OBJECT, 100, object_row(stale));
      current_adj[100] = 20'h0F00D;
    end
    walk_command(3, 100);
    wait_idle("mark under hold");
    check(swap_count[100] == 1, "mark command not served under hold");
    set_ctrl(CTRL_ENABLE);
    wait (events_accepted >= data + 4);
    set_ctrl(0);
    wait_cycles(8);
    data = events_accepted;
    wait_idle("disable");
    check(events_accepted == longint'(data), "events accepted while disabled");
    reg_expect(REG_STATUS, 32'h0, "STATUS shows disabled", 32'h1);
    set_ctrl(CTRL_ENABLE);
    wait_quiet("enable again");
    check_objects("hold and enable");
    event_gap_percent = 0;

    // window writes and reads beside a change
    begin_phase();
    for (int r = 0; r < 28; r++) begin
      send_event(update_event(r, round_adj(r, 3)));
    end
    for (int i = 0; i < 12; i++) begin
      object_t spare;
      bit [255:0] before_word;
      spare = '0;
      spare.addr = 32'hDEAD0000 | 32'(i);
      spare.adj = 20'(i);
      win_update(TABLE_OBJECT, 700 + i, object_row(spare));
      if (i < 8) begin
        route_t spare_route;
        spare_route = '0;
        spare_route.prefix = 32'h0A000000 | 32'(i << 16);
        spare_route.length = 16;
        spare_route.adj = 20'h77000 | 20'(i);
        win_update(TABLE_ROUTE, 40 + i, route_row(spare_route));
      end
      win_read_row(TABLE_OBJECT, 16 + i, before_word);
      check(unpack_object(before_word[127:0]).adj == round_adj(int'(model.objects[16 + i].route), 2) ||
            unpack_object(before_word[127:0]).adj == round_adj(int'(model.objects[16 + i].route), 3) ||
            model.routes[model.objects[16 + i].route].recursive,
            $sformatf("window read during a change: object %0d holds %h", 16 + i, unpack_object(before_word[127:0]).adj));
    end
    wait_quiet("window beside a change");
    check_objects("window beside a change");
    for (int i = 0; i < 12; i++) begin
      win_read_row(TABLE_OBJECT, 700 + i, word);
      check(word[127:0] == pack_object(model.objects[700 + i]), $sformatf("window write of object %0d lost", 700 + i));
    end

    // install at a list head under hold, then change the route
    hold_and_drain("install");
    begin
      int head;
      add_object(720, address_in_route(3));
      model.objects[720].resolved = 1;
      model.objects[720].route = 3;
      model.objects[720].adj = model.routes[3].adj;
      head = model.routes[3].head;
      model.link_head(720, 3);
      win_update(TABLE_OBJECT, 720, model.table_word(TABLE_OBJECT, 720));
      win_update(TABLE_OBJECT, head, model.table_word(TABLE_OBJECT, head));
      win_update(TABLE_ROUTE, 3, model.table_word(TABLE_ROUTE, 3));
      current_route[720] = 3;
      current_adj[720] = model.routes[3].adj;
      current_unresolved[720] = 0;
    end
    set_ctrl(CTRL_ENABLE);
    begin_phase();
    send_event(update_event(3, 20'h0C0C0));
    wait_quiet("installed object");
    check_objects("installed object");
    check(swap_count[720] == 1, "installed object not swapped");
    axi_ready_percent = 100;
    swap_ready_percent = 100;
    check_tables("flow tables", 48, 1);
    window_order_sweep();
  endtask

  //------------------------------------------------------------------
  // hazards between relinks, walks and the updater queue
  //------------------------------------------------------------------

  task automatic move_prefix(string what, int route, bit add);
    if (add) begin
      model.add_prefix(model.routes[route].prefix, model.routes[route].length, route);
    end else begin
      model.remove_prefix(model.routes[route].prefix, model.routes[route].length);
    end
    rewrite_trie(what);
  endtask

  // relinks one list member after another, for a walk order other than ascending
  function void move_after(int object, int previous);
    int list;
    bit [9:0] head;
    bit [9:0] tail;
    bit head_valid;
    bit tail_valid;
    list = model.list_of(object);
    model.unlink(object);
    model.objects[object].prev = 10'(previous);
    model.objects[object].prev_valid = 1;
    model.objects[object].next = model.objects[previous].next;
    model.objects[object].next_valid = model.objects[previous].next_valid;
    if (model.objects[previous].next_valid) begin
      model.objects[model.objects[previous].next].prev = 10'(object);
    end else begin
      model.list_ends(list, head, head_valid, tail, tail_valid);
      model.set_list_ends(list, head, head_valid, 10'(object), 1);
    end
    model.objects[previous].next = 10'(object);
    model.objects[previous].next_valid = 1;
  endfunction

  localparam int LONG_ROUTE = 100;
  localparam int MOVED_ROUTE = 101;
  localparam int WRITTEN_OBJECT = 500;

  task automatic test_hazards();
    int long_walk;
    watchdog_cycles = 120000;
    model.clear_tables();
    long_walk = 0;
    add_route(0, 20'h00001);
    for (int o = 160; o < 460; o++) begin
      add_object(o, address_in_route(0));
    end

    // relink beside an update of its neighbour: route 5 holds objects 1 to 6, object 1 moves
    add_route(5, 20'h00500);
    for (int o = 1; o <= 6; o++) begin
      add_object(o, {8'd17, 8'h1F, 8'(o), 8'h01});
    end
    manual_route(9, {8'd17, 8'h1F, 8'h01, 8'h00}, 24, 20'h00900, 0);

    // move into a route that changes: objects 20 to 27 go from route 12 to route 30
    add_route(12, 20'h01200);
    for (int o = 20; o < 28; o++) begin
      add_object(o, {8'd19, 8'h90 | 8'(o - 20), 16'h0101});
    end
    manual_route(30, {8'd19, 8'h90, 16'h0}, 12, 20'h03000, 0);

    // a full updater queue: object 40 moves while 41 to 64 change
    add_route(16, 20'h01600);
    for (int o = 40; o <= 64; o++) begin
      add_object(o, {8'd20, 8'h80 | 8'(o - 40), 16'h0101});
    end
    manual_route(31, {8'd20, 8'h80, 16'h0}, 16, 20'h03100, 0);
    for (int r = 40; r < 70; r++) begin
      manual_route(r, {8'd60, 8'(r), 16'h0}, 16, 20'h04000 | 20'(r), 0);
    end

    // relinks in a recursive cascade: route 17 holds objects 70 to 85, each the next hop of
    // route 80+i, whose dependents 90+2i stay and 91+2i move to route 110+i
    add_route(17, 20'h01700);
    for (int i = 0; i < 16; i++) begin
      add_object(70 + i, address_in_route(17));
      manual_route(80 + i, {8'(100 + i), 24'h0}, 8, 20'h08000 | 20'(i), 1);
      model.routes[80 + i].recursive = 1;
      model.routes[80 + i].next_hop = 10'(70 + i);
      manual_route(110 + i, {8'(100 + i), 8'h80, 16'h0}, 9, 20'h0B000 | 20'(i), 0);
      add_object(90 + 2 * i, {8'(100 + i), 8'h01, 16'h0101});
      add_object(91 + 2 * i, {8'(100 + i), 8'h81, 16'h0101});
    end

    // a window write behind a waiting relink: route 100 holds objects 512 to 711, whose first
    // sixteen move to route 101 one at a time, and object 500 sits 80 places down the list
    add_route(LONG_ROUTE, 20'h0A100);
    add_route(MOVED_ROUTE, 20'h0A101, 0);
    for (int o = 512; o < 712; o++) begin
      if (o < 528) begin
        add_object(o, {8'd41, 8'h80, 8'h00, 8'((o - 512) << 4) | 8'h01});
      end else begin
        add_object(o, {8'd41, 8'h01, 8'(o), 8'h01});
      end
    end
    add_object(WRITTEN_OBJECT, {8'd41, 8'h02, 8'h00, 8'h01});
    model.build_trie();
    model.settle();
    move_after(WRITTEN_OBJECT, 591);
    start_loaded(128);
    check_swap_counts = 0;
    check_depths = 0;
    swap_ready_percent = 90;

    // case of the neighbour update queued behind a waiting relink
    move_prefix("neighbour relink set-up", 9, 1);
    begin_phase();
    send_event(walk_event(0));
    send_event(update_event(5, 20'h00501));
    wait_quiet("neighbour relink");
    check_objects("neighbour relink");
    check_routes("neighbour relink tables", '{5, 9}, 0);

    // case of the move into a changing route, at several offsets
    for (int trial = 0; trial < 8; trial++) begin
      move_prefix("move set-up", 30, 1);
      begin_phase();
      if (trial % 2 == 1) begin
        send_event(walk_event(0));
      end
      send_event(walk_event(12));
      wait_events_sent();
      wait_cycles(2 * trial);
      send_event(update_event(30, 20'h03000 | 20'(trial + 1)));
      wait_quiet($sformatf("move into a changing route %0d", trial));
      check_objects($sformatf("move into a changing route %0d", trial));
      move_prefix("move back", 30, 0);
      begin_phase();
      send_event(walk_event(30));
      wait_quiet("moved back");
      check_objects("moved back");
    end

    // case of the updater queue filled by results, events and window writes together
    move_prefix("queue set-up", 31, 1);
    begin_phase();
    send_event(walk_event(0));
    send_event(update_event(16, 20'h01601));
    for (int r = 40; r < 70; r++) begin
      send_event(update_event(r, 20'h05000 | 20'(r)));
    end
    for (int i = 0; i < 8; i++) begin
      object_t spare;
      spare = '0;
      spare.addr = 32'hBEEF0000 | 32'(i);
      win_update(TABLE_OBJECT, 760 + i, object_row(spare));
    end
    wait_quiet("full updater queue");
    check_objects("full updater queue");
    for (int o = 41; o <= 64; o++) begin
      check(current_adj[o] == 20'h01601, $sformatf("full updater queue: object %0d lost its result", o));
    end

    // relinks in a cascade that fills the walk queue
    for (int i = 0; i < 16; i++) begin
      model.add_prefix(model.routes[110 + i].prefix, model.routes[110 + i].length, 110 + i);
    end
    rewrite_trie("cascade set-up");
    begin_phase();
    send_event(update_event(17, 20'h01701));
    send_event(walk_event(0));
    wait_quiet("relinks in a cascade");
    check_objects("relinks in a cascade");

    // The walk of route 100 reads the list head, whose lookup moves it to route 101, and the
    // relink waits for the walk to end. A window write to object 500 is taken behind the relink
    // and the walk then marks object 500, so the lookup is younger and must queue behind the
    // write. Each trial takes three updater entries (relink, write and lookup), so over sixteen
    // trials the write lands in every entry of the queue.
    for (int trial = 0; trial < 16; trial++) begin
      object_t stale;
      bit [255:0] word;
      int resp;
      string what;
      what = $sformatf("window write behind a relink %0d", trial);
      model.add_prefix({8'd41, 8'h80, 8'h00, 8'(trial << 4)}, 28, MOVED_ROUTE);
      rewrite_trie(what);
      stale = model.objects[WRITTEN_OBJECT];
      stale.adj = 20'h0F000 | 20'(trial);
      word = object_row(stale);
      stage_word(TABLE_OBJECT, word);
      axi_flush();
      begin_phase();
      model.window_write(TABLE_OBJECT, WRITTEN_OBJECT, word);
      current_adj[WRITTEN_OBJECT] = stale.adj;
      walk_command(1, LONG_ROUTE);
      wait_cycles(30);
      axi_write(REG_WIN_CMD, window_command(1, TABLE_OBJECT, WRITTEN_OBJECT), resp);
      check(resp == RESP_OKAY, $sformatf("%s: window write returned %0d", what, resp));
      wait_quiet(what);
      check_objects(what);
      check(swap_count[WRITTEN_OBJECT] == 1 && swap_last[WRITTEN_OBJECT][29:10] == model.routes[LONG_ROUTE].adj,
            $sformatf("%s: object %0d got %0d swaps, so its lookup overtook the write", what, WRITTEN_OBJECT,
                      swap_count[WRITTEN_OBJECT]));
      check(swap_count[512 + trial] == 1 && swap_last[512 + trial][41],
            $sformatf("%s: object %0d did not move to route %0d", what, 512 + trial, MOVED_ROUTE));
    end

    begin
      int changed[$];
      changed = '{5, 9, 12, 16, 17, 30, 31, LONG_ROUTE, MOVED_ROUTE};
      for (int r = 40; r < 70; r++) begin
        changed.push_back(r);
      end
      for (int i = 0; i < 16; i++) begin
        changed.push_back(80 + i);
        changed.push_back(110 + i);
      end
      check_routes("hazard tables", changed, 0);
    end
    check_sampled("long list", 0, 16);
    check_counters("hazard counters", walk_tolerance(), 0);
  endtask

  //------------------------------------------------------------------
  // a third lane beside a lane that waits for its bank
  //------------------------------------------------------------------

  // Route 0 holds 140 objects of bank 0, marked while the swap bus is stalled, so that the
  // resolver then takes bank 0 in every cycle for several hundred cycles. Its last object is
  // stale, and its swap shows when that backlog ends. Route 2 is walked by two lanes, forward
  // over 40 objects of bank 1 and backward over 12 of bank 0, where that lane waits. Route 1
  // holds object 3 alone, in bank 3 and on route bank 1, which nothing else uses.
  localparam int BACKLOG_ROUTE = 0;
  localparam int LONE_ROUTE = 1;
  localparam int PAIR_ROUTE = 2;
  localparam int FILLER_ROUTE = 4;
  localparam int LONE_OBJECT = 3;
  localparam int LAST_BACKLOG_OBJECT = 560;

  // The walk of route 1 meets no contention, except that up to two bank 0 objects can be ahead
  // of object 3 between the find-first-set and the dequeue. Each takes up to three cycles there,
  // because the re-read and the cycle 10 claim of earlier lookups go before a dequeue.
  localparam int LANE_SWAP_LIMIT = WALK_SWAP_LIMIT + 6;

  task automatic test_lanes();
    longint accepted;
    longint latency;
    watchdog_cycles = 40000;
    model.clear_tables();
    add_route(BACKLOG_ROUTE, 20'h01000);
    add_route(LONE_ROUTE, 20'h01001);
    add_route(PAIR_ROUTE, 20'h01002);
    add_route(FILLER_ROUTE, 20'h01004);
    for (int k = 1; k <= 140; k++) begin
      add_object(4 * k, address_in_route(BACKLOG_ROUTE));
    end
    add_object(LONE_OBJECT, address_in_route(LONE_ROUTE));
    for (int k = 0; k < 40; k++) begin
      add_object(561 + 4 * k, address_in_route(PAIR_ROUTE));
    end
    for (int k = 0; k < 12; k++) begin
      add_object(720 + 4 * k, address_in_route(PAIR_ROUTE));
    end
    for (int k = 0; k < 24; k++) begin
      add_object(2 + 4 * k, address_in_route(FILLER_ROUTE));
    end
    bring_up(FILLER_ROUTE + 1);
    make_stale(LONE_OBJECT, 20'h0DEAD);
    make_stale(LAST_BACKLOG_OBJECT, 20'h0BEEF);
    wait_idle("lanes set-up");

    // fill the swap queue, then mark the backlog while the resolver cannot issue
    begin_phase();
    swap_ready_percent = 0;
    send_event(update_event(FILLER_ROUTE, 20'h03004));
    wait_events_sent();
    wait_cycles(200);
    send_event(walk_event(BACKLOG_ROUTE));
    wait_events_sent();
    wait_cycles(400);
    swap_ready_percent = 100;
    wait_cycles(60);

    // the pair takes lanes 0 and 1, so route 1 goes to lane 2
    send_event(walk_event(PAIR_ROUTE));
    send_event(walk_event(LONE_ROUTE));
    wait_events_sent();
    accepted = last_accept_cycle;
    wait_quiet("lanes");
    check_objects("lanes");
    check(swap_count[LONE_OBJECT] == 1, $sformatf("lanes: object %0d got %0d swaps", LONE_OBJECT, swap_count[LONE_OBJECT]));
    latency = swap_cycle[LONE_OBJECT] - accepted;
    $display("lanes: object %0d swapped %0d cycles after the walk of route %0d, object %0d %0d cycles after", LONE_OBJECT,
             latency, LONE_ROUTE, LAST_BACKLOG_OBJECT, swap_cycle[LAST_BACKLOG_OBJECT] - accepted);
    check(latency <= LANE_SWAP_LIMIT, $sformatf("lanes: walk of route %0d took %0d cycles to its swap, limit %0d",
                                                LONE_ROUTE, latency, LANE_SWAP_LIMIT));
    check(swap_cycle[LONE_OBJECT] < swap_cycle[LAST_BACKLOG_OBJECT],
          $sformatf("lanes: object %0d swapped after object %0d, which was pending first with a higher number",
                    LONE_OBJECT, LAST_BACKLOG_OBJECT));
    check_tables("lanes tables", FILLER_ROUTE + 1, 1);
    check_counters("lanes counters", walk_tolerance());
  endtask

  // recursive routes with dependents

  // a tenth of the objects carry a recursive route: 76 routes and 308 direct ones at 768 objects
  localparam int RECURSIVE_ROUTES = NUM_OBJECTS / 10;
  localparam int RECURSIVE_DIRECT_ROUTES = NUM_OBJECTS / 2 - RECURSIVE_ROUTES;

  // the bench's own generator, so that +seed changes the order
  function void shuffle_seeded(ref int items[$]);
    for (int i = items.size() - 1; i > 0; i--) begin
      int j;
      int kept;
      j = random_below(i + 1);
      kept = items[i];
      items[i] = items[j];
      items[j] = kept;
    end
  endfunction

  // Level 1 of the trie has 64 nodes, which routes 0 to 255 fill. Routes from 256 therefore take
  // /12 prefixes at nibbles 4 to 7 of the blocks of routes 0 to 127, which the addresses of those
  // blocks' /8 routes never reach.
  function void add_table_route(int r, bit [19:0] adj);
    bit [31:0] prefix;
    if (r < 256) begin
      add_route(r, adj);
      return;
    end
    prefix = {8'(16 + (r - 256) / 4), 4'(4 + r % 4), 20'h0};
    model.routes[r] = '0;
    model.routes[r].prefix = prefix;
    model.routes[r].length = 6'd12;
    model.routes[r].adj = adj;
    model.routes[r].valid = 1;
    model.add_prefix(prefix, 12, r);
  endfunction

  function bit [31:0] address_in_table_route(int r);
    bit [31:0] bits;
    if (r < 256) begin
      return address_in_route(r);
    end
    bits = next_random();
    return {8'(16 + (r - 256) / 4), 4'(4 + r % 4), bits[19:0]};
  endfunction

  task automatic test_recursive();
    int objects[$];
    int routes[$];
    int per_bank[4];
    int carriers;
    int route_rows;
    real figure;
    watchdog_cycles = 200000;
    swap_ready_percent = 100;

    // the direct routes, then the recursive ones, two objects each
    route_rows = RECURSIVE_DIRECT_ROUTES + RECURSIVE_ROUTES;
    for (int r = 0; r < route_rows; r++) begin
      add_table_route(r, round_adj(r, 0));
    end
    for (int o = 0; o < NUM_OBJECTS; o++) begin
      objects.push_back(o);
    end
    shuffle_seeded(objects);
    for (int i = 0; i < NUM_OBJECTS; i++) begin
      route_of[objects[i]] = i / 2;
      add_object(objects[i], address_in_table_route(i / 2));
    end

    // next hops are direct-route objects, spread evenly over the object banks
    carriers = 0;
    for (int i = 0; i < 2 * RECURSIVE_DIRECT_ROUTES && carriers < RECURSIVE_ROUTES; i++) begin
      int bank;
      int q;
      bank = objects[i] % 4;
      if (per_bank[bank] == (RECURSIVE_ROUTES + 3) / 4) begin
        continue;
      end
      per_bank[bank]++;
      q = RECURSIVE_DIRECT_ROUTES + carriers;
      model.routes[q].recursive = 1;
      model.routes[q].next_hop = 10'(objects[i]);
      carriers++;
    end
    check(carriers == RECURSIVE_ROUTES, $sformatf("recursive set-up: %0d next hops placed", carriers));
    bring_up(route_rows);
    for (int o = 0; o < NUM_OBJECTS; o++) begin
      check(int'(model.objects[o].route) == route_of[o] && model.objects[o].resolved,
            $sformatf("recursive set-up: object %0d resolves to %0d, meant %0d", o, model.objects[o].route, route_of[o]));
    end

    // one event for each route, in random order at full rate
    begin_phase();
    for (int r = 0; r < route_rows; r++) begin
      routes.push_back(r);
    end
    shuffle_seeded(routes);
    foreach (routes[i]) begin
      int r;
      r = routes[i];
      if (model.routes[r].recursive) begin
        send_event(recursive_event(r, model.routes[r].next_hop));
      end else begin
        send_event(update_event(r, round_adj(r, 1)));
      end
    end
    wait_quiet("recursive change");

    // A dependent can be pending from its route's own walk when the next-hop walk marks it again,
    // and the work queue keeps the smaller depth, so depths are not compared.
    check_depths = 0;
    check_objects("recursive change");
    check(swaps_seen > 0 && model.swap_log.size() == NUM_OBJECTS,
          $sformatf("recursive change: the model expects %0d swaps", model.swap_log.size()));
    figure = per_object(last_swap_cycle - first_accept_cycle, NUM_OBJECTS);
    $display("recursive change: %0d events, %0d cycles from the first event to the last swap, %0.3f cycles an object",
             route_rows, last_swap_cycle - first_accept_cycle, figure);
    $display("FIGURE recursive_cycles_per_object %0.3f", figure);
    check_tables("recursive tables", route_rows, 1);
    check_counters("recursive counters", walk_tolerance());
  endtask

  //------------------------------------------------------------------
  // objects at the top of the number range
  //------------------------------------------------------------------

  // Every object is numbered from the top of the range, so a build with 1,024 objects uses numbers
  // that a 10-bit bound would wrap. Route 13 holds one object alone, route 14 the next hop of route 15,
  // route 16 four neighbours of which the second moves to route 17, and route 18 an object that falls
  // to the unresolved list ahead of another.
  task automatic test_range();
    int lone;
    int top;
    int hop;
    int moved;
    int follower;
    bit [31:0] list_errors;
    bit [31:0] refused;
    watchdog_cycles = 60000;
    lone = NUM_OBJECTS - 55;
    top = NUM_OBJECTS - 1;
    hop = NUM_OBJECTS - 10;
    moved = NUM_OBJECTS - 4;
    follower = NUM_OBJECTS - 20;
    model.clear_tables();

    // lone object, next hop and its followers
    manual_route(13, 32'h71000000, 8, 20'h01300, 1);
    add_object(lone, 32'h71000101);
    manual_route(14, 32'h72000000, 8, 20'h01400, 1);
    add_object(hop, 32'h72000101);
    add_object(top, 32'h72000202);
    manual_route(15, 32'h73000000, 8, 20'h01500, 1);
    add_object(follower, 32'h73000101);
    add_object(follower - 1, 32'h73000202);

    // neighbours and the lists they move to
    manual_route(16, 32'h74000000, 8, 20'h01600, 1);
    for (int o = NUM_OBJECTS - 5; o <= NUM_OBJECTS - 2; o++) begin
      add_object(o, {8'h74, 8'h01, 8'(o), 8'h01});
    end
    model.objects[moved].addr = 32'h74400101;
    manual_route(17, 32'h75000000, 8, 20'h01700, 1);
    add_object(NUM_OBJECTS - 30, 32'h75000101);
    manual_route(18, 32'h76000000, 8, 20'h01800, 1);
    add_object(NUM_OBJECTS - 41, 32'h76000101);
    add_object(NUM_OBJECTS - 40, 32'hC8000101);

    // startup clears the model's unresolved list ends with the core registers, so they are found
    // again before the load writes UNRES_LIST
    model.build_trie();
    model.settle();
    startup();
    model.find_unresolved_ends();
    load_tables(20);
    reg_expect(REG_UNRES_LIST, unresolved_list_value(), "range UNRES_LIST");
    begin_phase();
    enable_tracker(1);
    finish_resync("range resync");
    check_objects("range resync");
    $display("range: objects %0d to %0d of %0d", NUM_OBJECTS - 55, top, NUM_OBJECTS);

    // walk of a route whose only object is near the top
    begin_phase();
    reg_read(REG_LIST_ERRORS, list_errors);
    send_event(update_event(13, 20'h01301));
    wait_quiet("walk of a high object");
    check_objects("walk of a high object");
    check(swap_count[lone] == 1 && swap_last[lone][29:10] == 20'h01301,
          $sformatf("walk of a high object: object %0d got %0d swaps, last adjacency %h", lone, swap_count[lone],
                    swap_last[lone][29:10]));
    expect_no_list_error("walk of a high object", list_errors);

    // WALK marks
    make_stale(top, 20'h0DEAD);
    make_stale(lone, 20'h0BEEF);
    begin_phase();
    walk_command(3, top);
    walk_command(3, lone);
    wait_quiet("marks of high objects");
    check_objects("marks of high objects");
    check(swap_count[top] == 1 && swap_count[lone] == 1,
          $sformatf("marks of high objects: objects %0d and %0d got %0d and %0d swaps", top, lone, swap_count[top],
                    swap_count[lone]));

    // recursive updates name high objects, and a change of the next hop reaches route 15 at depth 1
    begin_phase();
    reg_read(REG_EVT_REFUSED, refused);
    send_event(recursive_event(15, top));
    wait_quiet("recursive update naming a high object");
    send_event(update_event(14, 20'h01401));
    wait_quiet("next hop changes");
    check_objects("recursive route through a high object");
    check(swap_count[follower] == 2 && swap_last[follower][40:39] == 2'd1 && swap_last[follower][29:10] == 20'h01401,
          $sformatf("recursive route through a high object: object %0d got %0d swaps, the last at depth %0d", follower,
                    swap_count[follower], swap_last[follower][40:39]));

    // the carried route is cleared when route 15 goes direct and when route 13 moves to another next
    // hop; each update waits for the one before, because route 15 changes twice
    begin_phase();
    send_event(update_event(15, 20'h01501));
    wait_quiet("recursive route made direct");
    send_event(recursive_event(13, top));
    wait_quiet("high object named again");
    send_event(recursive_event(13, hop));
    wait_quiet("next hop moved");
    send_event(recursive_event(15, top));
    wait_quiet("carried routes of high objects");
    check_objects("carried routes of high objects");
    reg_expect(REG_EVT_REFUSED, refused, "recursive updates naming high objects");
    check(model.evt_refused == longint'(refused), "the model refuses a recursive update of a high object");

    // a relink between high neighbours, to the head of a list that a high object already leads
    model.add_prefix(32'h74400000, 16, 17);
    rewrite_trie("high relink set-up");
    begin_phase();
    reg_read(REG_LIST_ERRORS, list_errors);
    send_event(walk_event(16));
    wait_quiet("relink of a high object");
    check_objects("relink of a high object");
    check(swap_count[moved] == 1 && swap_last[moved][41],
          $sformatf("relink of a high object: object %0d got %0d swaps", moved, swap_count[moved]));
    check_routes("relink of a high object", '{16, 17}, 0);
    expect_no_list_error("relink of a high object", list_errors);

    // route 18 loses its prefix, and its object leads the unresolved list
    model.remove_prefix(32'h76000000, 8);
    rewrite_trie("unresolved set-up");
    begin_phase();
    send_event(walk_event(18));
    wait_quiet("high object unresolved");
    check_objects("high object unresolved");
    check_tables("range tables", 20, 0);
    check_counters("range counters", walk_tolerance());
  endtask

  //------------------------------------------------------------------
  // window commands against events accepted around their handshake
  //------------------------------------------------------------------

  // An event accepted at or before this clk edge after the WIN_CMD handshake (the handshake's own
  // edge is 0) is ordered before the command. evt_ready is low from the next edge until the command
  // is queued.
  localparam int WINDOW_ORDER_EDGES = 4;
  localparam int ORDER_ROUTE = 5;
  localparam int BUSY_ROUTE = 2;
  localparam int MOVE_ROUTE = 3;
  localparam int BUSY_OBJECTS = 64;
  localparam int FIRST_OFFSET = -8;
  localparam int LAST_OFFSET = 8;
  localparam int COMMAND_EDGE = 50;

  longint command_address_edge = -1;
  longint command_data_edge = -1;
  bit order_watch = 0;
  longint ready_edges[$];

  // edges numbered as event_accepted numbers them: the rising clk edge after the sample
  initial begin
    forever begin
      axi_sample_point();
      if (axi_awvalid && axi_awready === 1'b1 && axi_awaddr == REG_WIN_CMD) begin
        command_address_edge = cycle + 1;
      end
      if (axi_wvalid && axi_wready === 1'b1 && axi_awaddr == REG_WIN_CMD) begin
        command_data_edge = cycle + 1;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      #(sample_delay);
      if (order_watch && evt_ready === 1'b1) begin
        ready_edges.push_back(cycle + 1);
      end
    end
  end

  int order_trials = 0;
  int latest_before = -1000;
  int earliest_after = 1000;
  int earliest_reopen = 1000;
  int latest_reopen = -1000;

  // Half of the busy route's objects move to the other route or back, which keeps the updater busy
  // with relinks while the command meets the event.
  bit busy_objects_moved = 0;

  task automatic start_relinks();
    int from;
    hold_and_drain("window order relinks");
    if (!busy_objects_moved) begin
      model.add_prefix(32'h32800000, 9, MOVE_ROUTE);
      from = BUSY_ROUTE;
    end else begin
      model.remove_prefix(32'h32800000, 9);
      from = MOVE_ROUTE;
    end
    busy_objects_moved = !busy_objects_moved;
    model.build_trie();
    write_trie_rows(0);
    walk_command(1, from);
    set_ctrl(CTRL_ENABLE);
  endtask

  // The event and the command are queued so that the event reaches the bus offset edges after the
  // command's expected handshake, and the outcome is judged by the edges measured on the ports.
  task automatic window_race(string what, bit write, int offset, int trial, bit busy, output int measured);
    bit [19:0] before_adj;
    bit [19:0] event_adj;
    bit [19:0] window_adj;
    bit [71:0] word_event;
    bit [255:0] window_word;
    bit [255:0] read_word;
    bit [31:0] data;
    int resp;
    int ticket;
    int command_at;
    int event_at;
    longint handshake;
    longint accepted_before;
    int reopen;
    bit ordered_before;
    bit seen_before;
    route_t staged;
    before_adj = model.routes[ORDER_ROUTE].adj;
    event_adj = 20'hE0000 | 20'(trial);
    window_adj = 20'h50000 | 20'(trial);
    word_event = update_event(ORDER_ROUTE, event_adj);
    if (write) begin
      staged = model.routes[ORDER_ROUTE];
      staged.adj = window_adj;
      window_word = route_row(staged);
      stage_word(TABLE_ROUTE, window_word);
    end
    axi_flush();

    // an AXI request queued just after an aclk rise is presented half a cycle later and completes
    // its handshake at the next aclk rise; an event queued after a clk rise is taken at the next one
    model_follows_events = 0;
    accepted_before = events_accepted;
    command_address_edge = -1;
    command_data_edge = -1;
    ready_edges.delete();
    order_watch = 1;
    command_at = COMMAND_EDGE;
    event_at = command_at + 1 + offset;
    @(posedge aclk);
    for (int edge_index = 0; edge_index <= command_at || edge_index <= event_at; edge_index++) begin
      if (edge_index > 0) begin
        @(posedge clk);
      end
      #(sample_delay);
      if (edge_index == event_at) begin
        send_event(word_event);
      end
      if (edge_index == command_at) begin
        ticket = axi_issue(1, REG_WIN_CMD, window_command(write ? 1 : 0, TABLE_ROUTE, ORDER_ROUTE), 4'hF, 0);
      end
    end
    axi_wait(ticket, data, resp);
    check(resp == RESP_OKAY, $sformatf("%s: WIN_CMD returned %0d", what, resp));
    if (!write) begin
      int tickets[3];
      int word_resp;
      read_word = '0;
      for (int i = 0; i < 3; i++) begin
        tickets[i] = axi_issue(0, REG_WIN_DATA + 12'(4 * i), '0, '0, 0);
      end
      for (int i = 0; i < 3; i++) begin
        axi_wait(tickets[i], data, word_resp);
        check(word_resp == RESP_OKAY, $sformatf("%s: read of WIN_DATA%0d returned %0d", what, i, word_resp));
        read_word[32 * i +: 32] = data;
      end
      forget_staging();
    end
    wait_events_sent();
    wait_idle(what);
    order_watch = 0;
    model_follows_events = 1;

    // edges measured on the ports
    handshake = (command_address_edge > command_data_edge) ? command_address_edge : command_data_edge;
    measured = int'(last_accept_cycle - handshake);
    reopen = 1000;
    foreach (ready_edges[i]) begin
      if (ready_edges[i] > handshake + WINDOW_ORDER_EDGES && int'(ready_edges[i] - handshake) < reopen) begin
        reopen = int'(ready_edges[i] - handshake);
      end
    end
    check(events_accepted == accepted_before + 1 && command_address_edge >= 0 && command_data_edge >= 0,
          $sformatf("%s: %0d events accepted, handshake edges %0d and %0d", what, events_accepted - accepted_before,
                    command_address_edge, command_data_edge));
    check(reopen > WINDOW_ORDER_EDGES + 1,
          $sformatf("%s: evt_ready high %0d edges after the handshake", what, reopen));
    ordered_before = measured <= WINDOW_ORDER_EDGES;

    // the outcome seen in the route word
    if (write) begin
      win_read_row(TABLE_ROUTE, ORDER_ROUTE, read_word);
      seen_before = unpack_route(read_word[127:0]).adj == window_adj;
      check(seen_before || unpack_route(read_word[127:0]).adj == event_adj,
            $sformatf("%s: route %0d holds adjacency %h, neither the window's %h nor the event's %h", what, ORDER_ROUTE,
                      unpack_route(read_word[127:0]).adj, window_adj, event_adj));
    end else begin
      seen_before = unpack_route(read_word[127:0]).adj == event_adj;
      check(seen_before || unpack_route(read_word[127:0]).adj == before_adj,
            $sformatf("%s: window read returned adjacency %h, neither the event's %h nor the earlier %h", what,
                      unpack_route(read_word[127:0]).adj, event_adj, before_adj));
    end
    if (seen_before != ordered_before) begin
      string order;
      order = "after";
      if (seen_before) begin
        order = "before";
      end
      fail($sformatf("%s: event accepted %0d edges after the handshake, ordered %s the command", what, measured, order));
    end

    // the model takes both in the order the bound gives
    if (ordered_before) begin
      void'(model.apply_event(word_event));
    end
    if (write) begin
      model.window_write(TABLE_ROUTE, ORDER_ROUTE, window_word);
    end
    if (!ordered_before) begin
      void'(model.apply_event(word_event));
    end
    if (busy) begin
      check(last_swap_cycle > handshake, $sformatf("%s: the relinks ended before the handshake", what));
    end

    order_trials++;
    if (seen_before && measured > latest_before) begin
      latest_before = measured;
    end
    if (!seen_before && measured < earliest_after) begin
      earliest_after = measured;
    end
    if (reopen < earliest_reopen) begin
      earliest_reopen = reopen;
    end
    if (reopen < 1000 && reopen > latest_reopen) begin
      latest_reopen = reopen;
    end
  endtask

  // A route of its own with no objects takes the races, so its word is decided by the event and the
  // command alone. Every offset is tried for writes and reads, with the updater idle and busy and
  // the swap bus free and throttled.
  task automatic window_order_sweep();
    int trial;
    watchdog_cycles = cycle + 400000;
    hold_and_drain("window order set-up");
    set_ctrl(0);
    model.clear_tables();
    manual_route(BUSY_ROUTE, 32'h32000000, 8, 20'h00200, 1);
    manual_route(MOVE_ROUTE, 32'h33000000, 8, 20'h00300, 1);
    manual_route(ORDER_ROUTE, 32'h35000000, 8, 20'h00500, 0);
    for (int i = 0; i < BUSY_OBJECTS; i++) begin
      add_object(200 + i, {8'h32, 1'(i % 2), 7'(i), 16'h0101});
    end
    model.build_trie();
    model.settle();
    load_tables(48);
    busy_objects_moved = 0;
    set_ctrl(CTRL_ENABLE);
    check_swap_counts = 1;
    check_depths = 1;
    axi_ready_percent = 100;
    trial = 0;
    for (int mode = 0; mode < 4; mode++) begin
      bit busy;
      string conditions;
      string offsets;
      int planned[$];
      busy = mode % 2;
      swap_ready_percent = (mode < 2) ? 100 : 20;
      conditions = busy ? "updater busy" : "updater idle";
      if (mode < 2) begin
        conditions = {conditions, ", swap bus free"};
      end else begin
        conditions = {conditions, ", swap bus throttled"};
      end
      offsets = "";
      planned = {};
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) begin
        planned.push_back(offset);
      end
      if (busy) begin
        planned = {-48, -24, -16, planned, 16};
      end
      foreach (planned[i]) begin
        for (int write = 0; write < 2; write++) begin
          string what;
          string command;
          int measured;
          int offset;
          offset = planned[i];
          command = "read";
          if (write) begin
            command = "write";
          end
          what = $sformatf("window %s, event planned at edge %0d, %s", command, offset, conditions);
          begin_phase();
          if (busy) begin
            start_relinks();
          end
          window_race(what, write, offset, trial, busy, measured);
          check_objects(what);
          offsets = {offsets, $sformatf(" %0d", measured)};
          trial++;
        end
      end
      $display("window order, %s: events accepted at edges%s", conditions, offsets);
    end
    swap_ready_percent = 100;
    $display("window order: %0d trials, the latest event ordered before the command accepted at edge %0d, the earliest after it at edge %0d",
             order_trials, latest_before, earliest_after);
    $display("window order: evt_ready open again %0d to %0d edges after the handshake", earliest_reopen, latest_reopen);
    check(latest_before == WINDOW_ORDER_EDGES,
          $sformatf("window order: no event accepted at edge %0d was seen ordered before the command", WINDOW_ORDER_EDGES));
    check_tables("window order tables", 48, 0);
    check_counters("window order counters", walk_tolerance());
  endtask

  // Each run has its own process, so that no single generated function holds every test.
  bit bench_ready = 0;
  bit test_done = 0;

  function bit known_test(string name);
    return name == "workload" || name == "single" || name == "bist" || name == "resets" || name == "resync" || name == "recursion" || name == "errors" || name == "flow" || name == "hazards" || name == "lanes" || name == "recursive" || name == "range";
  endfunction

  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "single") begin
      test_single();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "bist") begin
      test_bist();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "resync") begin
      test_resync();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "recursion") begin
      test_recursion();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "errors") begin
      test_errors();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "flow") begin
      test_flow();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "hazards") begin
      test_hazards();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "lanes") begin
      test_lanes();
      test_done = 1;
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "recursive") begin
      test_recursive();
      test_done = 1;
    end
    if (test_name == "range") begin
      test_range();
      test_done = 1;
    end
  end

  //------------------------------------------------------------------
  // test selection
  //------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
    model = new();
    wait (cycle > 2);
    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
    bench_ready = 1;
    wait (test_done);
    wait_cycles(20);
    $display("run %s: %0d swaps, %0d events, %0d AXI transfers, %0d cycles", test_name, swaps_seen, events_accepted,
             axi_transfers, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
