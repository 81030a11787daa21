module nhr #(
    parameter int NUM_OBJECTS = 768
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         evt_valid,
    input  logic [71:0]  evt_data,
    output logic         evt_ready,

    output logic         swp_valid,
    output logic [47:0]  swp_data,
    input  logic         swp_ready,

    input  logic         aclk,
    input  logic         aresetn,
    input  logic         axi_awvalid,
    output logic         axi_awready,
    input  logic [11:0]  axi_awaddr,
    input  logic         axi_wvalid,
    output logic         axi_wready,
    input  logic [31:0]  axi_wdata,
    input  logic [3:0]   axi_wstrb,
    output logic         axi_bvalid,
    input  logic         axi_bready,
    output logic [1:0]   axi_bresp,
    input  logic         axi_arvalid,
    output logic         axi_arready,
    input  logic [11:0]  axi_araddr,
    output logic         axi_rvalid,
    input  logic         axi_rready,
    output logic [31:0]  axi_rdata,
    output logic [1:0]   axi_rresp,

    input  logic         tck,
    input  logic         trst_n,
    input  logic         tap_tms,
    input  logic         tap_tdi,
    output logic         tap_tdo,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [15:0]  scan_in,
    output logic [15:0]  scan_out
);

    // resets
    logic core_rst_n;
    logic axi_rst_n;

    nhr_reset_sync u_core_reset (
        .clk(clk),
        .arst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_n(core_rst_n)
    );

    nhr_reset_sync u_axi_reset (
        .clk(aclk),
        .arst_n(aresetn),
        .scan_mode(scan_mode),
        .rst_n(axi_rst_n)
    );

    // the chains are stitched in the netlist
    assign scan_out = '0;

    // control
    logic         ctrl_enable;
    logic         ctrl_hold;
    logic         resync_start;
    logic         resync_running;
    logic         status_idle;
    logic         hold_request;
    logic         tracker_disable;
    logic         bist_active;
    logic         bist_start;
    logic         bist_abort;
    logic [15:0]  bist_inject;
    logic         bist_running;
    logic         bist_done;
    logic         bist_pass;
    logic [7:0]   bist_runs;
    logic [12:0]  bist_fail;
    logic [103:0] bist_first_addr;

    // event input
    logic         event_accept;
    logic         event_valid;
    logic [71:0]  event_data;
    logic         event_ready;
    logic         walk_room;

    logic         event_empty;
    logic         window_wait;

    // the disable at the end of a BIST run reaches the enable a cycle late, so the input stays closed meanwhile
    assign event_accept = ctrl_enable && !ctrl_hold && !hold_request && !bist_active && !tracker_disable && !resync_start && !resync_running && walk_room && !window_wait;

    nhr_evt_in u_evt_in (
        .clk(clk),
        .rst_n(core_rst_n),
        .evt_valid(evt_valid),
        .evt_data(evt_data),
        .evt_ready(evt_ready),
        .accept(event_accept),
        .out_valid(event_valid),
        .out_data(event_data),
        .out_ready(event_ready),
        .empty(event_empty)
    );

    // work queue
    logic [3:0]      mark_valid;
    logic [3:0][7:0] mark_row;
    logic [3:0][1:0] mark_depth;
    logic [3:0]      mark_suppressed;
    logic            deq_valid;
    logic [9:0]      deq_object;
    logic [1:0]      deq_depth;
    logic            deq_ready;
    logic            workq_empty;

    nhr_workq #(
        .NUM_OBJECTS(NUM_OBJECTS)
    ) u_workq (
        .clk(clk),
        .rst_n(core_rst_n),
        .mark_valid(mark_valid),
        .mark_row(mark_row),
        .mark_depth(mark_depth),
        .mark_suppressed(mark_suppressed),
        .mark_all(resync_start),
        .deq_valid(deq_valid),
        .deq_object(deq_object),
        .deq_depth(deq_depth),
        .deq_ready(deq_ready),
        .empty(workq_empty)
    );

    // bank ports
    logic [3:0]        resolve_obj_req;
    logic [3:0][7:0]   resolve_obj_row;
    logic [3:0]        resolve_obj_grant;
    logic [1:0]        resolve_route_req;
    logic [7:0]        resolve_route_row;
    logic [3:0]        update_obj_req;
    logic [3:0]        update_obj_soft;
    logic [3:0]        update_obj_ce;
    logic [3:0]        update_obj_we;
    logic [3:0][7:0]   update_obj_row;
    logic [3:0][127:0] update_obj_wdata;
    logic [3:0]        update_obj_grant;
    logic [1:0]        update_route_req;
    logic [1:0]        update_route_soft;
    logic [1:0]        update_route_ce;
    logic [1:0]        update_route_we;
    logic [1:0][7:0]   update_route_row;
    logic [1:0][127:0] update_route_wdata;
    logic [1:0]        update_route_grant;
    logic [3:0]        walk_obj_req;
    logic [3:0][7:0]   walk_obj_row;
    logic [3:0][1:0]   walk_obj_depth;
    logic [3:0]        walk_obj_grant;
    logic [1:0]        walk_route_req;
    logic [1:0][7:0]   walk_route_row;
    logic [1:0]        walk_route_grant;

    logic [3:0]        obj_ce;
    logic [3:0]        obj_we;
    logic [3:0][7:0]   obj_addr;
    logic [3:0][127:0] obj_wdata;
    logic [3:0][127:0] obj_rdata;
    logic [1:0]        route_ce;
    logic [1:0]        route_we;
    logic [1:0][7:0]   route_addr;
    logic [1:0][127:0] route_wdata;
    logic [1:0][127:0] route_rdata;

    for (genvar b = 0; b < 4; b++) begin : g_obj_arb
        nhr_obj_arb u_arb (
            .clk(clk),
            .rst_n(core_rst_n),
            .update_req(update_obj_req[b]),
            .update_soft(update_obj_soft[b]),
            .update_ce(update_obj_ce[b]),
            .update_we(update_obj_we[b]),
            .update_row(update_obj_row[b]),
            .update_wdata(update_obj_wdata[b]),
            .update_grant(update_obj_grant[b]),
            .resolve_req(resolve_obj_req[b]),
            .resolve_row(resolve_obj_row[b]),
            .resolve_grant(resolve_obj_grant[b]),
            .walk_req(walk_obj_req[b]),
            .walk_row(walk_obj_row[b]),
            .walk_depth(walk_obj_depth[b]),
            .walk_grant(walk_obj_grant[b]),
            .ram_ce(obj_ce[b]),
            .ram_we(obj_we[b]),
            .ram_addr(obj_addr[b]),
            .ram_wdata(obj_wdata[b]),
            .mark_valid(mark_valid[b]),
            .mark_row(mark_row[b]),
            .mark_depth(mark_depth[b])
        );
    end

    for (genvar b = 0; b < 2; b++) begin : g_route_arb
        nhr_route_arb u_arb (
            .resolve_req(resolve_route_req[b]),
            .resolve_row(resolve_route_row),
            .update_req(update_route_req[b]),
            .update_soft(update_route_soft[b]),
            .update_ce(update_route_ce[b]),
            .update_we(update_route_we[b]),
            .update_row(update_route_row[b]),
            .update_wdata(update_route_wdata[b]),
            .update_grant(update_route_grant[b]),
            .walk_req(walk_route_req[b]),
            .walk_row(walk_route_row[b]),
            .walk_grant(walk_route_grant[b]),
            .ram_ce(route_ce[b]),
            .ram_we(route_we[b]),
            .ram_addr(route_addr[b]),
            .ram_wdata(route_wdata[b])
        );
    end

    // memory test port
    logic         bist_ce256;
    logic         bist_ce64;
    logic         bist_we;
    logic [7:0]   bist_addr;
    logic [255:0] bist_wdata;

    // object banks
    nhr_sram_256x128 u_obj0 (
        .clk(clk),
        .ce(obj_ce[0]),
        .we(obj_we[0]),
        .addr(obj_addr[0]),
        .wdata(obj_wdata[0]),
        .rdata(obj_rdata[0]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce256),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata[127:0])
    );

    nhr_sram_256x128 u_obj1 (
        .clk(clk),
        .ce(obj_ce[1]),
        .we(obj_we[1]),
        .addr(obj_addr[1]),
        .wdata(obj_wdata[1]),
        .rdata(obj_rdata[1]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce256),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata[127:0])
    );

    nhr_sram_256x128 u_obj2 (
        .clk(clk),
        .ce(obj_ce[2]),
        .we(obj_we[2]),
        .addr(obj_addr[2]),
        .wdata(obj_wdata[2]),
        .rdata(obj_rdata[2]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce256),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata[127:0])
    );

    nhr_sram_256x128 u_obj3 (
        .clk(clk),
        .ce(obj_ce[3]),
        .we(obj_we[3]),
        .addr(obj_addr[3]),
        .wdata(obj_wdata[3]),
        .rdata(obj_rdata[3]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce256),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata[127:0])
    );

    // route banks
    nhr_sram_256x128 u_route0 (
        .clk(clk),
        .ce(route_ce[0]),
        .we(route_we[0]),
        .addr(route_addr[0]),
        .wdata(route_wdata[0]),
        .rdata(route_rdata[0]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce256),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata[127:0])
    );

    nhr_sram_256x128 u_route1 (
        .clk(clk),
        .ce(route_ce[1]),
        .we(route_we[1]),
        .addr(route_addr[1]),
        .wdata(route_wdata[1]),
        .rdata(route_rdata[1]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce256),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata[127:0])
    );

    // trie
    logic             trie0_ce;
    logic             trie0_we;
    logic [7:0]       trie0_addr;
    logic [31:0]      trie0_wdata;
    logic [31:0]      trie0_rdata;
    logic [5:0]       trie_ce;
    logic [5:0]       trie_we;
    logic [5:0][5:0]  trie_addr;
    logic [5:0][255:0] trie_wdata;
    logic [5:0][255:0] trie_rdata;

    nhr_sram_256x32 u_trie0 (
        .clk(clk),
        .ce(trie0_ce),
        .we(trie0_we),
        .addr(trie0_addr),
        .wdata(trie0_wdata),
        .rdata(trie0_rdata),
        .bist_sel(bist_active),
        .bist_ce(bist_ce256),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata[31:0])
    );

    nhr_sram_64x256 u_trie1 (
        .clk(clk),
        .ce(trie_ce[0]),
        .we(trie_we[0]),
        .addr(trie_addr[0]),
        .wdata(trie_wdata[0]),
        .rdata(trie_rdata[0]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce64),
        .bist_we(bist_we),
        .bist_addr(bist_addr[5:0]),
        .bist_wdata(bist_wdata)
    );

    nhr_sram_64x256 u_trie2 (
        .clk(clk),
        .ce(trie_ce[1]),
        .we(trie_we[1]),
        .addr(trie_addr[1]),
        .wdata(trie_wdata[1]),
        .rdata(trie_rdata[1]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce64),
        .bist_we(bist_we),
        .bist_addr(bist_addr[5:0]),
        .bist_wdata(bist_wdata)
    );

    nhr_sram_64x256 u_trie3 (
        .clk(clk),
        .ce(trie_ce[2]),
        .we(trie_we[2]),
        .addr(trie_addr[2]),
        .wdata(trie_wdata[2]),
        .rdata(trie_rdata[2]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce64),
        .bist_we(bist_we),
        .bist_addr(bist_addr[5:0]),
        .bist_wdata(bist_wdata)
    );

    nhr_sram_64x256 u_trie4 (
        .clk(clk),
        .ce(trie_ce[3]),
        .we(trie_we[3]),
        .addr(trie_addr[3]),
        .wdata(trie_wdata[3]),
        .rdata(trie_rdata[3]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce64),
        .bist_we(bist_we),
        .bist_addr(bist_addr[5:0]),
        .bist_wdata(bist_wdata)
    );

    nhr_sram_64x256 u_trie5 (
        .clk(clk),
        .ce(trie_ce[4]),
        .we(trie_we[4]),
        .addr(trie_addr[4]),
        .wdata(trie_wdata[4]),
        .rdata(trie_rdata[4]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce64),
        .bist_we(bist_we),
        .bist_addr(bist_addr[5:0]),
        .bist_wdata(bist_wdata)
    );

    nhr_sram_64x256 u_trie6 (
        .clk(clk),
        .ce(trie_ce[5]),
        .we(trie_we[5]),
        .addr(trie_addr[5]),
        .wdata(trie_wdata[5]),
        .rdata(trie_rdata[5]),
        .bist_sel(bist_active),
        .bist_ce(bist_ce64),
        .bist_we(bist_we),
        .bist_addr(bist_addr[5:0]),
        .bist_wdata(bist_wdata)
    );

    // window split: object and route tables through the updater, trie levels through the resolver
    logic         win_valid;
    logic         win_ready;
    logic         win_write;
    logic [3:0]   win_table;
    logic [9:0]   win_row;
    logic [255:0] win_wdata;
    logic         win_done;
    logic [255:0] win_rdata;
    logic         win_update;
    logic         update_win_ready;
    logic         update_win_done;
    logic [127:0] update_win_rdata;
    logic         resolve_win_ready;
    logic         resolve_win_done;
    logic [255:0] resolve_win_rdata;

    assign win_update = win_table[3:1] == 3'd0;

    // An object or route command closes the event input and waits until every event accepted before
    // it has entered the updater's queue, so that it is queued behind them.
    assign window_wait = win_valid && win_update;
    assign win_ready = win_update ? update_win_ready && event_empty : resolve_win_ready;
    assign win_done = update_win_done || resolve_win_done;
    assign win_rdata = update_win_done ? {128'd0, update_win_rdata} : resolve_win_rdata;

    // a window command taken before a BIST start must finish before the macros are handed over
    logic window_busy;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            window_busy <= 1'b0;
        end else if (win_valid && win_ready) begin
            window_busy <= 1'b1;
        end else if (win_done) begin
            window_busy <= 1'b0;
        end
    end

    // resolver
    logic         update_room;
    logic         update_idle;
    logic [4:0]   swap_space;
    logic         object_done;
    logic [1:0]   route_hint;
    logic         route_store;
    logic [8:0]   route_store_index;
    logic         result_dirty;
    logic [9:0]   result_carried;
    logic [9:0]   probe_object;
    logic         fast_ready;
    logic         result_valid;
    logic         result_fresh;
    logic         result_claim;
    logic         result_fast;
    logic         result_write;
    logic         result_swap;
    logic [127:0] result_word;
    logic [43:0]  result_swap_data;
    logic [9:0]   result_object;
    logic [8:0]   result_route;
    logic         result_resolved;
    logic [1:0]   result_depth;
    logic         result_forced;
    logic         inc_dequeued;
    logic         resolver_busy;

    nhr_resolver u_resolver (
        .clk(clk),
        .rst_n(core_rst_n),
        .deq_valid(deq_valid),
        .deq_object(deq_object),
        .deq_depth(deq_depth),
        .deq_ready(deq_ready),
        .issue_enable(!bist_active),
        .resync(resync_running),
        .update_room(update_room),
        .fast_ready(fast_ready),
        .swap_space(swap_space),
        .object_done(object_done),
        .obj_req(resolve_obj_req),
        .obj_row(resolve_obj_row),
        .obj_grant(resolve_obj_grant),
        .obj_rdata(obj_rdata),
        .route_req(resolve_route_req),
        .route_row(resolve_route_row),
        .route_hint(route_hint),
        .route_rdata(route_rdata),
        .route_store(route_store),
        .route_store_index(route_store_index),
        .result_valid(result_valid),
        .result_fresh(result_fresh),
        .result_claim(result_claim),
        .result_fast(result_fast),
        .result_write(result_write),
        .result_swap(result_swap),
        .result_word(result_word),
        .result_swap_data(result_swap_data),
        .result_object(result_object),
        .result_route(result_route),
        .result_resolved(result_resolved),
        .result_depth(result_depth),
        .result_forced(result_forced),
        .result_dirty(result_dirty),
        .result_carried(result_carried),
        .probe_object(probe_object),
        .win_valid(win_valid && !win_update),
        .win_ready(resolve_win_ready),
        .win_write(win_write),
        .win_table(win_table),
        .win_row(win_row[7:0]),
        .win_wdata(win_wdata),
        .win_done(resolve_win_done),
        .win_rdata(resolve_win_rdata),
        .trie0_ce(trie0_ce),
        .trie0_we(trie0_we),
        .trie0_addr(trie0_addr),
        .trie0_wdata(trie0_wdata),
        .trie0_rdata(trie0_rdata),
        .trie_ce(trie_ce),
        .trie_we(trie_we),
        .trie_addr(trie_addr),
        .trie_wdata(trie_wdata),
        .trie_rdata(trie_rdata),
        .inc_dequeued(inc_dequeued),
        .busy(resolver_busy)
    );

    // updater
    logic         swap_valid;
    logic [43:0]  swap_data;
    logic         walk_valid;
    logic [1:0]   walk_kind;
    logic [9:0]   walk_arg;
    logic [1:0]   walk_depth;
    logic         walk_ends_valid;
    logic [21:0]  walk_ends;
    logic         ends_stale;
    logic         walk_hold;
    logic         walk_busy;
    logic [9:0]   unres_head;
    logic         unres_head_valid;
    logic [9:0]   unres_tail;
    logic         unres_tail_valid;
    logic         unres_write;
    logic [31:0]  unres_wdata;
    logic [31:0]  unres_rdata;
    logic         skipped_clear;
    logic [31:0]  skipped_rdata;
    logic         inc_evt_refused;
    logic         inc_depth_skips;

    nhr_updater #(
        .NUM_OBJECTS(NUM_OBJECTS)
    ) u_updater (
        .clk(clk),
        .rst_n(core_rst_n),
        .evt_valid(event_valid),
        .evt_data(event_data),
        .evt_ready(event_ready),
        .issue(deq_valid && deq_ready),
        .room(update_room),
        .idle(update_idle),
        .route_hint(route_hint),
        .route_store(route_store),
        .route_store_index(route_store_index),
        .result_valid(result_valid),
        .result_fresh(result_fresh),
        .result_claim(result_claim),
        .result_fast(result_fast),
        .result_write(result_write),
        .result_swap(result_swap),
        .result_word(result_word),
        .result_swap_data(result_swap_data),
        .result_object(result_object),
        .result_route(result_route),
        .result_resolved(result_resolved),
        .result_depth(result_depth),
        .result_forced(result_forced),
        .result_dirty(result_dirty),
        .result_carried(result_carried),
        .probe_object(probe_object),
        .fast_ready(fast_ready),
        .object_done(object_done),
        .obj_req(update_obj_req),
        .obj_soft(update_obj_soft),
        .obj_ce(update_obj_ce),
        .obj_we(update_obj_we),
        .obj_row(update_obj_row),
        .obj_wdata(update_obj_wdata),
        .obj_grant(update_obj_grant),
        .obj_rdata(obj_rdata),
        .route_req(update_route_req),
        .route_soft(update_route_soft),
        .route_ce(update_route_ce),
        .route_we(update_route_we),
        .route_row(update_route_row),
        .route_wdata(update_route_wdata),
        .route_grant(update_route_grant),
        .route_rdata(route_rdata),
        .swap_valid(swap_valid),
        .swap_data(swap_data),
        .walk_valid(walk_valid),
        .walk_kind(walk_kind),
        .walk_arg(walk_arg),
        .walk_depth(walk_depth),
        .walk_ends_valid(walk_ends_valid),
        .walk_ends(walk_ends),
        .ends_stale(ends_stale),
        .walk_room(walk_room),
        .walk_hold(walk_hold),
        .walk_busy(walk_busy),
        .unres_head(unres_head),
        .unres_head_valid(unres_head_valid),
        .unres_tail(unres_tail),
        .unres_tail_valid(unres_tail_valid),
        .unres_write(unres_write),
        .unres_wdata(unres_wdata),
        .unres_rdata(unres_rdata),
        .skipped_clear(skipped_clear),
        .skipped_rdata(skipped_rdata),
        .win_valid(window_wait && event_empty),
        .win_ready(update_win_ready),
        .win_write(win_write),
        .win_table(win_table[0]),
        .win_row(win_row),
        .win_wdata(win_wdata[127:0]),
        .win_done(update_win_done),
        .win_rdata(update_win_rdata),
        .inc_evt_refused(inc_evt_refused),
        .inc_depth_skips(inc_depth_skips)
    );

    // walker
    logic         walk_cmd_valid;
    logic [1:0]   walk_cmd_kind;
    logic [9:0]   walk_cmd_arg;
    logic         walk_cmd_ready;
    logic         walker_cmd_ready;
    logic         walker_empty;
    logic         inc_list_errors;

    // a walk command waits out a BIST run, so no walk reads the test patterns
    assign walk_cmd_ready = walker_cmd_ready && !bist_active;

    nhr_walker #(
        .NUM_OBJECTS(NUM_OBJECTS)
    ) u_walker (
        .clk(clk),
        .rst_n(core_rst_n),
        .push_valid(walk_valid),
        .push_kind(walk_kind),
        .push_arg(walk_arg),
        .push_depth(walk_depth),
        .push_ends_valid(walk_ends_valid),
        .push_ends(walk_ends),
        .ends_stale(ends_stale),
        .room(walk_room),
        .cmd_valid(walk_cmd_valid && !bist_active),
        .cmd_kind(walk_cmd_kind),
        .cmd_arg(walk_cmd_arg),
        .cmd_ready(walker_cmd_ready),
        .hold(walk_hold || bist_active),
        .busy(walk_busy),
        .empty(walker_empty),
        .unres_head(unres_head),
        .unres_head_valid(unres_head_valid),
        .unres_tail(unres_tail),
        .unres_tail_valid(unres_tail_valid),
        .obj_req(walk_obj_req),
        .obj_row(walk_obj_row),
        .obj_depth(walk_obj_depth),
        .obj_grant(walk_obj_grant),
        .obj_rdata(obj_rdata),
        .route_req(walk_route_req),
        .route_row(walk_route_row),
        .route_grant(walk_route_grant),
        .route_rdata(route_rdata),
        .list_error(inc_list_errors)
    );

    // swap output
    nhr_swp_out u_swp_out (
        .clk(clk),
        .rst_n(core_rst_n),
        .in_valid(swap_valid),
        .in_data(swap_data),
        .space(swap_space),
        .swp_valid(swp_valid),
        .swp_data(swp_data),
        .swp_ready(swp_ready)
    );

    // idle; an event taken last cycle sits in the input register, out of sight
    logic event_taken;
    logic work_idle;

    assign work_idle = workq_empty && !resolver_busy && update_idle && walker_empty && swap_space == 5'd16 && !event_valid && !event_taken;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            event_taken <= 1'b0;
            status_idle <= 1'b0;
        end else begin
            event_taken <= evt_valid && evt_ready;
            status_idle <= work_idle;
        end
    end

    // the macros are handed over only after a cycle in which nothing could enter, because the
    // idle flag is a cycle late and a ready event input or a walk or window command would add work
    logic no_entry;
    logic drained;
    logic bist_idle;

    assign no_entry = !evt_ready && !walk_cmd_valid && !win_valid && !window_busy;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            drained <= 1'b0;
        end else begin
            drained <= work_idle && no_entry;
        end
    end

    assign bist_idle = drained && no_entry;

    // resync; the work queue shows the marks two cycles after the start
    logic resync_settling;

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            resync_settling <= 1'b0;
        end else begin
            resync_settling <= resync_start;
        end
    end

    always_ff @(posedge clk) begin
        if (!core_rst_n) begin
            resync_running <= 1'b0;
        end else if (resync_start) begin
            resync_running <= 1'b1;
        end else if (status_idle && !resync_settling) begin
            resync_running <= 1'b0;
        end
    end

    // counters
    logic [2:0] inc_marks_suppressed;

    assign inc_marks_suppressed = {2'd0, mark_suppressed[0]} + {2'd0, mark_suppressed[1]} + {2'd0, mark_suppressed[2]} + {2'd0, mark_suppressed[3]};

    // registers and windows
    nhr_axi #(
        .NUM_OBJECTS(NUM_OBJECTS)
    ) u_axi (
        .aclk(aclk),
        .arst_n(axi_rst_n),
        .clk(clk),
        .rst_n(core_rst_n),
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
        .ctrl_enable(ctrl_enable),
        .ctrl_hold(ctrl_hold),
        .resync_start(resync_start),
        .ctrl_disable(tracker_disable),
        .status_idle(status_idle),
        .status_resync(resync_running),
        .walk_cmd_valid(walk_cmd_valid),
        .walk_cmd_kind(walk_cmd_kind),
        .walk_cmd_arg(walk_cmd_arg),
        .walk_cmd_ready(walk_cmd_ready),
        .unres_write(unres_write),
        .unres_wdata(unres_wdata),
        .unres_rdata(unres_rdata),
        .skipped_clear(skipped_clear),
        .skipped_rdata(skipped_rdata),
        .win_valid(win_valid),
        .win_ready(win_ready),
        .win_write(win_write),
        .win_table(win_table),
        .win_row(win_row),
        .win_wdata(win_wdata),
        .win_done(win_done),
        .win_rdata(win_rdata),
        .bist_start(bist_start),
        .bist_abort(bist_abort),
        .bist_inject(bist_inject),
        .bist_running(bist_running),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_runs(bist_runs),
        .bist_fail(bist_fail),
        .bist_first_addr(bist_first_addr),
        .inc_evt_accepted(evt_valid && evt_ready),
        .inc_evt_refused(inc_evt_refused),
        .inc_swaps(swp_valid && swp_ready),
        .inc_marks_suppressed(inc_marks_suppressed),
        .inc_list_errors(inc_list_errors),
        .inc_depth_skips(inc_depth_skips),
        .inc_dequeued(inc_dequeued)
    );

    // memory test
    logic         tap_request_toggle;
    logic         tap_request_start;
    logic         tap_request_abort;
    logic         tap_report_taken;
    logic         bist_report_toggle;
    logic         bist_report_done;
    logic         bist_report_pass;
    logic [12:0]  bist_report_fail;
    logic [103:0] bist_report_first_addr;

    nhr_mbist u_mbist (
        .clk(clk),
        .rst_n(core_rst_n),
        .start_axi(bist_start),
        .abort_axi(bist_abort),
        .inject(bist_inject),
        .test_enable(scan_en),
        .axi_rst_n(axi_rst_n),
        .tap_request_toggle(tap_request_toggle),
        .tap_request_start(tap_request_start),
        .tap_request_abort(tap_request_abort),
        .tap_report_taken(tap_report_taken),
        .trst_n(trst_n),
        .tracker_idle(bist_idle),
        .hold_request(hold_request),
        .tracker_disable(tracker_disable),
        .bist_active(bist_active),
        .bist_ce256(bist_ce256),
        .bist_ce64(bist_ce64),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata),
        .rdata128({route_rdata, obj_rdata}),
        .rdata32(trie0_rdata),
        .rdata256(trie_rdata),
        .running(bist_running),
        .done(bist_done),
        .pass(bist_pass),
        .runs(bist_runs),
        .fail(bist_fail),
        .first_addr(bist_first_addr),
        .report_toggle(bist_report_toggle),
        .report_done(bist_report_done),
        .report_pass(bist_report_pass),
        .report_fail(bist_report_fail),
        .report_first_addr(bist_report_first_addr)
    );

    nhr_tap u_tap (
        .tck(tck),
        .trst_n(trst_n),
        .tap_tms(tap_tms),
        .tap_tdi(tap_tdi),
        .tap_tdo(tap_tdo),
        .request_toggle(tap_request_toggle),
        .request_start(tap_request_start),
        .request_abort(tap_request_abort),
        .running(bist_running),
        .report_toggle(bist_report_toggle),
        .report_done(bist_report_done),
        .report_pass(bist_report_pass),
        .report_fail(bist_report_fail),
        .report_first_addr(bist_report_first_addr),
        .report_taken(tap_report_taken)
    );

endmodule
