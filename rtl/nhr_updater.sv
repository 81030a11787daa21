module nhr_updater #(
    parameter int NUM_OBJECTS = 1024
) (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              evt_valid,
    input  logic [71:0]       evt_data,
    output logic              evt_ready,

    input  logic              issue,
    output logic              room,
    output logic              idle,
    input  logic [1:0]        route_hint,
    output logic              route_store,
    output logic [8:0]        route_store_index,

    input  logic              result_valid,
    input  logic              result_fresh,
    input  logic              result_claim,
    input  logic              result_fast,
    input  logic              result_write,
    input  logic              result_swap,
    input  logic [127:0]      result_word,
    input  logic [43:0]       result_swap_data,
    input  logic [9:0]        result_object,
    input  logic [8:0]        result_route,
    input  logic              result_resolved,
    input  logic [1:0]        result_depth,
    input  logic              result_forced,
    input  logic              result_dirty,
    input  logic [9:0]        result_carried,
    input  logic [9:0]        probe_object,
    output logic              fast_ready,
    output logic              object_done,

    output logic [3:0]        obj_req,
    output logic [3:0]        obj_soft,
    output logic [3:0]        obj_ce,
    output logic [3:0]        obj_we,
    output logic [3:0][7:0]   obj_row,
    output logic [3:0][127:0] obj_wdata,
    input  logic [3:0]        obj_grant,
    input  logic [3:0][127:0] obj_rdata,

    output logic [1:0]        route_req,
    output logic [1:0]        route_soft,
    output logic [1:0]        route_ce,
    output logic [1:0]        route_we,
    output logic [1:0][7:0]   route_row,
    output logic [1:0][127:0] route_wdata,
    input  logic [1:0]        route_grant,
    input  logic [1:0][127:0] route_rdata,

    output logic              swap_valid,
    output logic [43:0]       swap_data,

    output logic              walk_valid,
    output logic [1:0]        walk_kind,
    output logic [9:0]        walk_arg,
    output logic [1:0]        walk_depth,
    output logic              walk_ends_valid,
    output logic [21:0]       walk_ends,
    output logic              ends_stale,
    input  logic              walk_room,
    output logic              walk_hold,
    input  logic              walk_busy,

    output logic [9:0]        unres_head,
    output logic              unres_head_valid,
    output logic [9:0]        unres_tail,
    output logic              unres_tail_valid,
    input  logic              unres_write,
    input  logic [31:0]       unres_wdata,
    output logic [31:0]       unres_rdata,

    input  logic              skipped_clear,
    output logic [31:0]       skipped_rdata,

    input  logic              win_valid,
    output logic              win_ready,
    input  logic              win_write,
    input  logic              win_table,
    input  logic [9:0]        win_row,
    input  logic [127:0]      win_wdata,
    output logic              win_done,
    output logic [127:0]      win_rdata,

    output logic              inc_evt_refused,
    output logic              inc_depth_skips
);

    localparam int DEPTH = 16;
    localparam int SLOTS = 3;

    // Each read of a queue entry or slot word selects over hundreds of bits, so the select registers are kept
    // in copies, each driving one group of bits. A single head register drove 552 loads through eight buffers in series.
    localparam int HEAD_COPIES = 8;
    localparam int ISSUE_COPIES = 3;
    localparam int WORD_COPIES = 16;

    localparam logic [1:0] OP_RESULT = 2'd0;
    localparam logic [1:0] OP_EVENT = 2'd1;
    localparam logic [1:0] OP_WINDOW = 2'd2;

    // sequencer steps, run from the lowest set bit
    localparam int CLEAR_CARRIED = 0;
    localparam int SET_CARRIED = 1;
    localparam int ROUTE_WRITE = 2;
    localparam int LINK_NEXT = 3;
    localparam int LINK_PREV = 4;
    localparam int OLD_ENDS = 5;
    localparam int NEW_HEAD = 6;
    localparam int HEAD_PREV = 7;
    localparam int OBJ_FINAL = 8;
    localparam int SWAP = 9;
    localparam int CARRIED_ADJ = 10;
    localparam int WALK = 11;
    localparam logic [3:0] FIRST_PASS = 4'd15;

    // walk kinds
    localparam logic [1:0] WALK_ROUTE = 2'd0;
    localparam logic [1:0] WALK_UNRESOLVED = 2'd1;

    function automatic logic [127:0] route_update(
        input logic [127:0] old,
        input logic [70:13] event_fields,
        input logic         withdraw,
        input logic         recursive,
        input logic [19:0]  adjacency
    );
        logic [127:0] word;
        word = old;
        if (withdraw) begin
            word[91] = 1'b0;
        end else begin
            word[31:0] = event_fields[50:19];
            word[37:32] = event_fields[18:13];
            word[57:38] = recursive ? adjacency : event_fields[70:51];
            word[58] = recursive;
            word[68:59] = recursive ? event_fields[60:51] : 10'd0;
            word[91] = 1'b1;
        end
        return word;
    endfunction

    // arrival-order queue
    logic [DEPTH-1:0][1:0]  queue_type;
    logic [DEPTH-1:0][71:0] queue_payload;
    logic [DEPTH-1:0]       queue_dirty;
    logic [DEPTH-1:0]       queue_live;
    logic [DEPTH-1:0]       queue_aimed;
    logic [DEPTH-1:0][9:0]  queue_target;
    logic [3:0]             head;
    logic [3:0]             issue_ptr;
    logic [HEAD_COPIES-1:0][3:0]  head_copy;
    logic [ISSUE_COPIES-1:0][3:0] issue_copy;
    logic [3:0]             tail;
    logic [4:0]             count;
    logic [4:0]             issued;
    logic [4:0]             reserved;
    logic [4:0]             free;
    logic                   result_push;
    logic                   other_push;
    logic [1:0]             other_type;
    logic [71:0]            other_payload;
    logic                   other_aimed;
    logic [9:0]             other_target;
    logic [71:0]            event_payload;
    logic                   event_refused;
    logic                   retire;
    logic                   flush;

    assign free = 5'(DEPTH) - count - reserved;
    assign room = free != 5'd0;
    assign idle = count == 5'd0;

    // window before events, both only into unreserved entries with one to spare for the resolver
    assign win_ready = free >= 5'd2;
    assign evt_ready = free >= 5'd2 && !win_valid;
    assign result_push = result_valid && !result_fast;
    assign other_push = (win_valid && win_ready) || (evt_valid && evt_ready);

    // checks that need no table read
    always_comb begin
        event_refused = ^evt_data;
        if (evt_data[2:0] > 3'd3) begin
            event_refused = 1'b1;
        end
        if (evt_data[2:0] == 3'd0 && evt_data[18:13] > 6'd32) begin
            event_refused = 1'b1;
        end
        if (evt_data[2:0] == 3'd0 && evt_data[3] && (evt_data[70:61] != 10'd0 || 11'(evt_data[60:51]) >= 11'(NUM_OBJECTS))) begin
            event_refused = 1'b1;
        end
        event_payload = {event_refused, evt_data[70:0]};
    end

    always_comb begin
        if (win_valid) begin
            other_type = OP_WINDOW;
            other_payload = {60'd0, win_write, win_table, win_row};
            other_aimed = !win_table;
            other_target = win_row;
        end else begin
            other_type = OP_EVENT;
            other_payload = event_payload;
            other_aimed = evt_data[2:0] == 3'd0 && evt_data[3];
            other_target = evt_data[60:51];
        end
    end

    logic [71:0] result_payload;
    logic [3:0]  other_entry;

    assign result_payload = {19'd0, result_carried, result_word[60:41], result_forced, result_depth, result_resolved, result_route, result_object};
    assign other_entry = result_push ? tail + 4'd1 : tail;

    always_ff @(posedge clk) begin
        if (result_push) begin
            queue_type[tail] <= OP_RESULT;
            queue_payload[tail] <= result_payload;
        end
        if (other_push) begin
            queue_type[other_entry] <= other_type;
            queue_payload[other_entry] <= other_payload;
        end
    end

    // the object each entry reads or writes by its own index, for the fast path check
    always_ff @(posedge clk) begin
        if (result_push) begin
            queue_aimed[tail] <= 1'b1;
            queue_target[tail] <= result_object;
        end
        if (other_push) begin
            queue_aimed[result_push ? tail + 4'd1 : tail] <= other_aimed;
            queue_target[result_push ? tail + 4'd1 : tail] <= other_target;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_live <= '0;
        end else begin
            if (retire) begin
                queue_live[head] <= 1'b0;
            end
            if (result_push) begin
                queue_live[tail] <= 1'b1;
            end
            if (other_push) begin
                queue_live[result_push ? tail + 4'd1 : tail] <= 1'b1;
            end
        end
    end

    // a queued result keeps the resolver's adjacency until its route is written
    always_ff @(posedge clk) begin
        for (int e = 0; e < DEPTH; e++) begin
            if (route_store && queue_payload[e][18:10] == route_store_index) begin
                queue_dirty[e] <= 1'b1;
            end
        end
        if (result_push) begin
            queue_dirty[tail] <= result_dirty || (route_store && result_route == route_store_index);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tail <= '0;
            head <= '0;
            head_copy <= '0;
            count <= '0;
            reserved <= '0;
        end else begin
            tail <= tail + {3'd0, result_push} + {3'd0, other_push};
            head <= head + {3'd0, retire};
            for (int c = 0; c < HEAD_COPIES; c++) begin
                head_copy[c] <= head_copy[c] + {3'd0, retire};
            end
            count <= count + {4'd0, result_push} + {4'd0, other_push} - {4'd0, retire};
            reserved <= reserved + {4'd0, issue} - {4'd0, result_valid};
        end
    end

    // head operation
    logic [1:0]  head_type;
    logic [71:0] head_payload;
    logic [9:0]  head_object;
    logic [8:0]  head_route;
    logic        head_resolved;
    logic [1:0]  head_depth;
    logic        head_forced;
    logic [8:0]  new_route;
    logic [2:0]  event_kind;
    logic        event_recursive;
    logic [8:0]  event_route;
    logic [9:0]  event_object;

    // head entry register
    // Execution starts from a register rather than a 16-way selection over the payload, which ended most
    // failing paths (run 2026-12-24-routed-balance). The register is loaded with the entry that is at the head
    // in the next cycle, written or not in this one, so it always equals the queue's head entry.
    logic [1:0][73:0] head_candidate;
    logic [73:0]      head_entry;

    always_comb begin
        for (int n = 0; n < 2; n++) begin
            for (int b = 0; b < 72; b++) begin
                head_candidate[n][b] = queue_payload[(rst_n ? head_copy[b / 9] : 4'd0) + 4'(n)][b];
            end
            head_candidate[n][73:72] = queue_type[(rst_n ? head : 4'd0) + 4'(n)];
            if (result_push && tail == (rst_n ? head : 4'd0) + 4'(n)) begin
                head_candidate[n] = {OP_RESULT, result_payload};
            end
            if (other_push && other_entry == (rst_n ? head : 4'd0) + 4'(n)) begin
                head_candidate[n] = {other_type, other_payload};
            end
        end
    end

    always_ff @(posedge clk) begin
        head_entry <= rst_n && retire ? head_candidate[1] : head_candidate[0];
    end

    assign head_type = head_entry[73:72];
    assign head_payload = head_entry[71:0];

    assign head_object = head_payload[9:0];
    assign head_route = head_payload[18:10];
    assign head_resolved = head_payload[19];
    assign head_depth = head_payload[21:20];
    assign head_forced = head_payload[22];
    assign new_route = head_resolved ? head_route : 9'd0;
    assign event_kind = head_payload[2:0];
    assign event_recursive = head_payload[3];
    assign event_route = head_payload[12:4];
    assign event_object = head_payload[60:51];

    // sequencer context
    logic        seq_active;
    logic        seq_wait;
    logic        seq_inflight;
    logic [11:0] seq_mask;
    logic [3:0]  seq_step;
    logic        seq_memory;
    logic [10:0] ctx_prev;
    logic [10:0] ctx_next;
    logic        ctx_old_resolved;
    logic [8:0]  ctx_old_route;
    logic [9:0]  ctx_carried;
    logic [9:0]  ctx_old_next_hop;
    logic [19:0] ctx_adjacency;
    logic [10:0] ctx_head;
    logic        ctx_ends_valid;
    logic [21:0] ctx_ends;

    always_comb begin
        seq_step = 4'd0;
        for (int b = 11; b >= 0; b--) begin
            if (seq_mask[b]) begin
                seq_step = 4'(b);
            end
        end
    end

    always_comb begin
        case (int'(seq_step))
            CLEAR_CARRIED, SET_CARRIED, ROUTE_WRITE, LINK_NEXT, LINK_PREV, HEAD_PREV, OBJ_FINAL, CARRIED_ADJ: begin
                seq_memory = 1'b1;
            end
            OLD_ENDS: begin
                seq_memory = ctx_old_resolved;
            end
            NEW_HEAD: begin
                seq_memory = head_resolved;
            end
            default: begin
                seq_memory = 1'b0;
            end
        endcase
    end

    // issue stage
    logic [1:0]  issue_type;
    logic [19:0] issue_fields;
    logic [9:0]  issue_named;
    logic [9:0]  issue_carried;
    logic        issue_refused;
    logic        issue_valid;
    logic [3:0]  issue_step;
    logic [9:0]  issue_object;
    logic        issue_obj_read;
    logic        issue_obj_claim;
    logic [8:0]  issue_route;
    logic        issue_route_read;
    logic        issue_route_claim;
    logic        issue_route_use;
    logic        issue_walks;
    logic        issue_soft;

    // copy 0 reads fields 12:0, copy 1 fields 48:13, copy 2 the rest
    logic [71:0] issue_payload;

    always_comb begin
        for (int b = 0; b < 72; b++) begin
            issue_payload[b] = queue_payload[issue_copy[b < 13 ? 0 : b < 49 ? 1 : 2]][b];
        end
    end

    assign issue_type = queue_type[issue_ptr];
    assign issue_fields = issue_payload[19:0];
    assign issue_named = issue_payload[60:51];
    assign issue_refused = issue_payload[71];
    assign issue_carried = issue_payload[52:43];

    always_comb begin
        issue_object = '0;
        issue_obj_read = 1'b0;
        issue_obj_claim = 1'b0;
        issue_route = '0;
        issue_route_read = 1'b0;
        issue_route_claim = 1'b0;
        issue_soft = 1'b0;
        if (seq_active) begin
            issue_valid = !seq_wait && !seq_inflight && seq_mask != '0 && seq_memory;
            issue_step = seq_step;
            case (int'(seq_step))
                CLEAR_CARRIED: begin
                    issue_object = ctx_old_next_hop;
                    issue_obj_read = 1'b1;
                end
                SET_CARRIED: begin
                    issue_object = event_object;
                    issue_obj_read = 1'b1;
                end
                ROUTE_WRITE: begin
                    issue_route = event_route;
                    issue_route_read = 1'b1;
                end
                LINK_NEXT: begin
                    issue_object = ctx_prev[9:0];
                    issue_obj_read = 1'b1;
                end
                LINK_PREV: begin
                    issue_object = ctx_next[9:0];
                    issue_obj_read = 1'b1;
                end
                OLD_ENDS: begin
                    issue_route = ctx_old_route;
                    issue_route_read = 1'b1;
                end
                NEW_HEAD: begin
                    issue_route = head_route;
                    issue_route_read = 1'b1;
                end
                HEAD_PREV: begin
                    issue_object = ctx_head[9:0];
                    issue_obj_read = 1'b1;
                end
                OBJ_FINAL: begin
                    issue_object = head_object;
                    issue_obj_read = 1'b1;
                end
                default: begin
                    issue_route = ctx_carried[8:0];
                    issue_route_read = 1'b1;
                end
            endcase
            issue_obj_claim = issue_obj_read;
            issue_route_claim = issue_route_read;
        end else begin
            issue_valid = count != issued;
            issue_step = FIRST_PASS;
            case (issue_type)
                OP_RESULT: begin
                    issue_object = issue_fields[9:0];
                    issue_obj_read = 1'b1;
                    issue_obj_claim = 1'b1;
                    // the route port reads the resolving route when its adjacency is stale, else the carried route
                    if (issue_fields[19] && queue_dirty[issue_ptr]) begin
                        issue_route = issue_fields[18:10];
                        issue_route_read = 1'b1;
                    end else begin
                        issue_route = issue_carried[8:0];
                        issue_route_read = issue_carried[9];
                        issue_route_claim = issue_carried[9];
                    end
                end
                OP_EVENT: begin
                    issue_object = issue_named;
                    issue_obj_read = !issue_refused && issue_fields[2:0] == 3'd0 && issue_fields[3];
                    issue_route = issue_fields[12:4];
                    issue_route_read = !issue_refused && issue_fields[2:1] == 2'd0;
                    issue_route_claim = issue_route_read;
                end
                default: begin
                    issue_object = issue_fields[9:0];
                    issue_obj_read = !issue_fields[10] && !issue_fields[11];
                    issue_obj_claim = !issue_fields[10] && issue_fields[11];
                    issue_route = issue_fields[8:0];
                    issue_route_read = issue_fields[10] && !issue_fields[11];
                    issue_route_claim = issue_fields[10] && issue_fields[11];
                    issue_soft = 1'b1;
                end
            endcase
        end
        issue_route_use = issue_route_read || issue_route_claim;
        issue_walks = !seq_active && ((issue_type == OP_RESULT && issue_route_claim) || (issue_type == OP_EVENT && !issue_refused));
    end

    // pipeline: read in flight, then a ring of three capture slots, the head slot executing
    logic        read_valid;
    logic [3:0]  read_step;
    logic [9:0]  read_object;
    logic        read_obj_claim;
    logic [8:0]  read_route;
    logic        read_route_claim;
    logic        read_route_read;
    logic        read_walks;
    logic        read_soft;
    logic [SLOTS-1:0]        slot_valid;
    logic [SLOTS-1:0][3:0]   slot_step;
    logic [SLOTS-1:0][9:0]   slot_object;
    logic [SLOTS-1:0]        slot_obj_claim;
    logic [SLOTS-1:0][8:0]   slot_route;
    logic [SLOTS-1:0]        slot_route_claim;
    logic [SLOTS-1:0]        slot_route_read;
    logic [SLOTS-1:0]        slot_walks;
    logic [SLOTS-1:0]        slot_soft;
    logic [SLOTS-1:0][127:0] slot_obj_word;
    logic [SLOTS-1:0][127:0] slot_route_word;
    logic [SLOTS-1:0]        slot_head;
    logic [WORD_COPIES-1:0][SLOTS-1:0] slot_head_copy;
    logic [SLOTS-1:0]        slot_tail;

    // executing slot
    // The slots form a ring, so a slot that leaves moves only the one-hot head. Shifting the words instead
    // put the late execute decision on the enable of every slot flip-flop.
    logic        exec_valid;
    logic [3:0]  exec_step;
    logic [9:0]  exec_object;
    logic        exec_obj_claim;
    logic [8:0]  exec_route;
    logic        exec_route_claim;
    logic        exec_route_read;
    logic        exec_walks;
    logic        exec_soft;
    logic [127:0] exec_obj_word;
    logic [127:0] exec_route_word;

    always_comb begin
        exec_valid = 1'b0;
        exec_step = '0;
        exec_object = '0;
        exec_obj_claim = 1'b0;
        exec_route = '0;
        exec_route_claim = 1'b0;
        exec_route_read = 1'b0;
        exec_walks = 1'b0;
        exec_soft = 1'b0;
        exec_obj_word = '0;
        exec_route_word = '0;
        for (int s = 0; s < SLOTS; s++) begin
            exec_valid |= slot_head[s] & slot_valid[s];
            exec_step |= {4{slot_head[s]}} & slot_step[s];
            exec_object |= {10{slot_head[s]}} & slot_object[s];
            exec_obj_claim |= slot_head[s] & slot_obj_claim[s];
            exec_route |= {9{slot_head[s]}} & slot_route[s];
            exec_route_claim |= slot_head[s] & slot_route_claim[s];
            exec_route_read |= slot_head[s] & slot_route_read[s];
            exec_walks |= slot_head[s] & slot_walks[s];
            exec_soft |= slot_head[s] & slot_soft[s];
            for (int b = 0; b < 128; b++) begin
                exec_obj_word[b] |= slot_head_copy[b / (128 / WORD_COPIES)][s] & slot_obj_word[s][b];
                exec_route_word[b] |= slot_head_copy[b / (128 / WORD_COPIES)][s] & slot_route_word[s][b];
            end
        end
    end

    // a younger read must not pass an older write to the same entry
    logic hazard;
    logic done_hint;
    logic space;
    logic issue_try;
    logic issue_go;
    logic slot_yield;
    logic slot_go;

    always_comb begin
        hazard = 1'b0;
        if (issue_obj_read || issue_obj_claim) begin
            if (read_valid && read_obj_claim && read_object == issue_object) begin
                hazard = 1'b1;
            end
            for (int s = 0; s < SLOTS; s++) begin
                if (slot_valid[s] && slot_obj_claim[s] && slot_object[s] == issue_object) begin
                    hazard = 1'b1;
                end
            end
        end
        if (!seq_active && issue_type == OP_RESULT && issue_fields[19]) begin
            if (read_valid && read_route_claim && read_route == issue_fields[18:10]) begin
                hazard = 1'b1;
            end
            for (int s = 0; s < SLOTS; s++) begin
                if (slot_valid[s] && slot_route_claim[s] && slot_route[s] == issue_fields[18:10]) begin
                    hazard = 1'b1;
                end
            end
        end
        if (issue_route_use) begin
            if (read_valid && read_route_claim && read_route == issue_route) begin
                hazard = 1'b1;
            end
            for (int s = 0; s < SLOTS; s++) begin
                if (slot_valid[s] && slot_route_claim[s] && slot_route[s] == issue_route) begin
                    hazard = 1'b1;
                end
            end
        end
    end

    // the head slot is sure to leave this cycle unless it writes a route or pushes a walk
    always_comb begin
        done_hint = 1'b0;
        if (exec_valid && exec_step == FIRST_PASS && !exec_soft) begin
            done_hint = (walk_room || !exec_walks) && (!exec_route_claim || !route_hint[exec_route[0]]) && !slot_yield;
        end
    end

    // an issue needs a free slot two cycles on, even if the head slot stalls meanwhile
    always_comb begin
        logic [2:0] used;
        used = {2'd0, read_valid};
        for (int s = 0; s < SLOTS; s++) begin
            used = used + {2'd0, slot_valid[s]};
        end
        space = used <= {2'd0, done_hint} + 3'(SLOTS - 1);
    end

    // the executing slot owns the bank it writes, but not while it waits for walk queue room, so the walker can drain
    logic       slot_claims;
    logic [3:0] slot_obj_bank;
    logic [1:0] slot_route_bank;
    logic       issue_obj_free;
    logic       issue_route_free;
    logic       issue_granted;

    assign slot_claims = exec_valid && (walk_room || !exec_walks);

    always_comb begin
        slot_obj_bank = '0;
        slot_route_bank = '0;
        if (slot_claims && exec_obj_claim) begin
            slot_obj_bank[exec_object[1:0]] = 1'b1;
        end
        if (slot_claims && exec_route_claim) begin
            slot_route_bank[exec_route[0]] = 1'b1;
        end
    end

    // a fresh result at cycle 10 may write its bank, so no read is issued there
    assign issue_obj_free = !issue_obj_read || !(slot_obj_bank[issue_object[1:0]] || (result_fresh && result_object[1:0] == issue_object[1:0]));
    assign issue_route_free = !issue_route_read || !slot_route_bank[issue_route[0]];
    // the banks are asked before the hazard check is known, so the compares stay off the path
    // into the resolver's dequeue. a read that the hazard then cancels costs one bank cycle, and
    // none is asked while the head slot waits for walk queue room, so a repeated one cannot starve the walker
    assign issue_try = issue_valid && space && issue_obj_free && issue_route_free && (slot_claims || !exec_valid);
    assign issue_granted = (!issue_obj_read || obj_grant[issue_object[1:0]]) && (!issue_route_read || route_grant[issue_route[0]]);
    assign issue_go = issue_try && !hazard && issue_granted;

    // fast path check, registered one cycle ahead of the result
    logic probe_hit;
    logic probe_busy;
    logic slot_swaps;

    always_comb begin
        probe_hit = result_valid && result_object == probe_object;
        if (other_push && other_aimed && other_target == probe_object) begin
            probe_hit = 1'b1;
        end
        if (read_valid && read_obj_claim && read_object == probe_object) begin
            probe_hit = 1'b1;
        end
        for (int s = 0; s < SLOTS; s++) begin
            if (slot_valid[s] && slot_obj_claim[s] && slot_object[s] == probe_object) begin
                probe_hit = 1'b1;
            end
        end
        for (int e = 0; e < DEPTH; e++) begin
            if (queue_live[e] && queue_aimed[e] && queue_target[e] == probe_object) begin
                probe_hit = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            probe_busy <= 1'b0;
        end else begin
            probe_busy <= probe_hit;
        end
    end

    assign fast_ready = !probe_busy && !(read_valid && read_obj_claim && read_object == result_object) && !(exec_valid && exec_route_claim && exec_route == result_route);

    // the head slot and the swap step give their object bank and the swap port to a claimed result for one cycle
    assign slot_swaps = (exec_valid && exec_step == FIRST_PASS && head_type == OP_RESULT) || (seq_active && int'(seq_step) == SWAP);
    assign slot_yield = result_claim && (slot_swaps || (exec_valid && exec_obj_claim && exec_object[1:0] == result_object[1:0]));
    assign slot_go = slot_claims && !slot_yield;

    // execute stage
    logic [127:0] obj_word;
    logic [127:0] route_word;
    logic [19:0]  result_adjacency;
    logic         relink;
    logic         changed;
    logic [127:0] obj_new;
    logic [127:0] route_new;
    logic         obj_write;
    logic         route_write;
    logic         route_ok;
    logic         obj_ok;
    logic         exec_done;
    logic         seq_start;
    logic [11:0]  start_mask;
    logic         step_done;
    logic         first_pass;
    logic         pass_retire;
    logic         pass_swap;
    logic         pass_walk;
    logic         pass_refused;
    logic         pass_window;
    logic         pass_skip;
    logic [43:0]  pass_swap_data;
    logic         carried_read;

    assign obj_word = exec_obj_word;
    assign route_word = exec_route_word;
    assign first_pass = exec_valid && exec_step == FIRST_PASS;
    assign result_adjacency = !head_resolved ? 20'd0 : exec_route_read && !exec_route_claim ? route_word[57:38] : head_payload[42:23];
    assign carried_read = exec_route_claim && obj_word[92:83] == {1'b1, exec_route};
    assign relink = obj_word[93] != head_resolved || (head_resolved && obj_word[40:32] != head_route);
    assign changed = relink || (head_resolved && obj_word[60:41] != result_adjacency);

    always_comb begin
        obj_new = obj_word;
        route_new = route_word;
        obj_write = 1'b0;
        route_write = 1'b0;
        seq_start = 1'b0;
        start_mask = '0;
        pass_retire = 1'b0;
        pass_swap = 1'b0;
        pass_walk = 1'b0;
        pass_refused = 1'b0;
        pass_window = 1'b0;
        pass_skip = 1'b0;
        pass_swap_data = {obj_word[92], !head_resolved, 1'b0, head_depth, new_route, result_adjacency, head_object};
        if (first_pass) begin
            case (head_type)
                OP_RESULT: begin
                    obj_new[60:41] = result_adjacency;
                    if (!obj_word[94]) begin
                        pass_retire = 1'b1;
                    end else if (!changed) begin
                        pass_swap = head_forced;
                        pass_retire = 1'b1;
                    end else if (!relink) begin
                        // a carried route already read is rewritten in the same pass
                        obj_write = 1'b1;
                        pass_swap = 1'b1;
                        route_new[57:38] = result_adjacency;
                        route_write = carried_read;
                        pass_walk = carried_read && head_depth != 2'd3;
                        pass_skip = carried_read && head_depth == 2'd3;
                        pass_retire = !obj_word[92] || carried_read;
                        seq_start = obj_word[92] && !carried_read;
                        start_mask[CARRIED_ADJ] = 1'b1;
                        start_mask[WALK] = 1'b1;
                    end else begin
                        seq_start = 1'b1;
                        start_mask[LINK_NEXT] = obj_word[82] && 11'(obj_word[81:72]) < 11'(NUM_OBJECTS);
                        start_mask[LINK_PREV] = obj_word[71] && 11'(obj_word[70:61]) < 11'(NUM_OBJECTS);
                        start_mask[OLD_ENDS] = !obj_word[82] || !obj_word[71];
                        start_mask[NEW_HEAD] = 1'b1;
                        start_mask[OBJ_FINAL] = 1'b1;
                        start_mask[SWAP] = 1'b1;
                        start_mask[CARRIED_ADJ] = obj_word[92] && head_resolved;
                        start_mask[WALK] = obj_word[92];
                    end
                end
                OP_EVENT: begin
                    route_new = route_update(route_word, head_payload[70:13], event_kind == 3'd1, event_recursive, obj_word[60:41]);
                    if (head_payload[71] || (event_kind == 3'd0 && event_recursive && (!obj_word[94] || (obj_word[92] && obj_word[91:83] != event_route)))) begin
                        pass_refused = 1'b1;
                        pass_retire = 1'b1;
                    end else if (event_kind[1]) begin
                        pass_walk = 1'b1;
                        pass_retire = 1'b1;
                    end else begin
                        start_mask[CLEAR_CARRIED] = route_word[91] && route_word[58] && 11'(route_word[68:59]) < 11'(NUM_OBJECTS) && (!event_recursive || event_kind != 3'd0 || route_word[68:59] != event_object);
                        start_mask[SET_CARRIED] = event_kind == 3'd0 && event_recursive && !obj_word[92];
                        start_mask[ROUTE_WRITE] = 1'b1;
                        start_mask[WALK] = 1'b1;
                        seq_start = start_mask[CLEAR_CARRIED] || start_mask[SET_CARRIED];
                        route_write = !seq_start;
                        pass_walk = !seq_start;
                        pass_retire = !seq_start;
                    end
                end
                default: begin
                    obj_new = win_wdata;
                    route_new = win_wdata;
                    obj_write = !head_payload[10] && head_payload[11];
                    route_write = head_payload[10] && head_payload[11];
                    pass_window = 1'b1;
                    pass_retire = 1'b1;
                end
            endcase
        end else if (exec_valid) begin
            case (int'(exec_step))
                CLEAR_CARRIED: begin
                    if (obj_word[92:83] == {1'b1, event_route}) begin
                        obj_new[92] = 1'b0;
                    end
                    obj_write = 1'b1;
                end
                SET_CARRIED: begin
                    obj_new[92:83] = {1'b1, event_route};
                    obj_write = 1'b1;
                end
                ROUTE_WRITE: begin
                    route_new = route_update(route_word, head_payload[70:13], event_kind == 3'd1, event_recursive, ctx_adjacency);
                    route_write = 1'b1;
                end
                LINK_NEXT: begin
                    obj_new[71:61] = ctx_next;
                    obj_write = 1'b1;
                end
                LINK_PREV: begin
                    obj_new[82:72] = ctx_prev;
                    obj_write = 1'b1;
                end
                OLD_ENDS: begin
                    if (!ctx_prev[10]) begin
                        route_new[79:69] = ctx_next;
                    end
                    if (!ctx_next[10]) begin
                        route_new[90:80] = ctx_prev;
                    end
                    route_write = 1'b1;
                end
                NEW_HEAD: begin
                    route_new[79:69] = {1'b1, head_object};
                    if (!route_word[90]) begin
                        route_new[90:80] = {1'b1, head_object};
                    end
                    route_write = 1'b1;
                end
                HEAD_PREV: begin
                    obj_new[82:72] = {1'b1, head_object};
                    obj_write = 1'b1;
                end
                OBJ_FINAL: begin
                    obj_new[40:32] = new_route;
                    obj_new[60:41] = ctx_adjacency;
                    obj_new[71:61] = ctx_head;
                    obj_new[82:72] = 11'd0;
                    obj_new[93] = head_resolved;
                    obj_write = 1'b1;
                end
                default: begin
                    route_new[57:38] = ctx_adjacency;
                    route_write = 1'b1;
                end
            endcase
        end
    end

    // route writes and walk pushes can stall; object writes by the updater never wait
    // a route write is taken only when the resolver cannot want that bank, so it never waits on a late grant
    assign route_ok = !route_write || (exec_soft ? route_grant[exec_route[0]] : !route_hint[exec_route[0]]);
    assign obj_ok = !obj_write || !exec_soft || obj_grant[exec_object[1:0]];
    assign exec_done = slot_go && route_ok && obj_ok;
    assign step_done = exec_done && !first_pass;
    assign flush = exec_done && seq_start;

    assign route_store = slot_go && route_write && route_ok;
    assign route_store_index = exec_route;

    always_comb begin
        obj_req = '0;
        obj_soft = '0;
        obj_ce = '0;
        obj_we = '0;
        obj_row = '0;
        obj_wdata = '0;
        route_req = '0;
        route_soft = '0;
        route_ce = '0;
        route_we = '0;
        route_row = '0;
        route_wdata = '0;

        // fast path write from the resolver
        if (result_valid && result_claim) begin
            obj_req[result_object[1:0]] = 1'b1;
            obj_ce[result_object[1:0]] = result_write;
            obj_we[result_object[1:0]] = result_write;
            obj_row[result_object[1:0]] = result_object[9:2];
            obj_wdata[result_object[1:0]] = result_word;
        end

        // executing slot
        if (slot_go && exec_obj_claim) begin
            obj_req[exec_object[1:0]] = 1'b1;
            obj_soft[exec_object[1:0]] = exec_soft;
            obj_ce[exec_object[1:0]] = obj_write;
            obj_we[exec_object[1:0]] = obj_write;
            obj_row[exec_object[1:0]] = exec_object[9:2];
            obj_wdata[exec_object[1:0]] = obj_new;
        end
        if (slot_go && exec_route_claim) begin
            route_req[exec_route[0]] = 1'b1;
            route_soft[exec_route[0]] = exec_soft;
            route_ce[exec_route[0]] = route_write;
            route_we[exec_route[0]] = route_write;
            route_row[exec_route[0]] = exec_route[8:1];
            route_wdata[exec_route[0]] = route_new;
        end

        // issue stage reads
        if (issue_try && issue_obj_read) begin
            obj_req[issue_object[1:0]] = 1'b1;
            obj_soft[issue_object[1:0]] = issue_soft;
            obj_ce[issue_object[1:0]] = 1'b1;
            obj_row[issue_object[1:0]] = issue_object[9:2];
        end
        if (issue_try && issue_route_read) begin
            route_req[issue_route[0]] = 1'b1;
            route_soft[issue_route[0]] = issue_soft;
            route_ce[issue_route[0]] = 1'b1;
            route_row[issue_route[0]] = issue_route[8:1];
        end
    end

    // pipeline registers
    logic capture;

    assign capture = read_valid && !flush;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_go && !flush;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_go) begin
            read_step <= issue_step;
            read_object <= issue_object;
            read_obj_claim <= issue_obj_claim;
            read_route <= issue_route;
            read_route_claim <= issue_route_claim;
            read_route_read <= issue_route_read;
            read_walks <= issue_walks;
            read_soft <= issue_soft;
        end
    end

    // ring of slots; a capture fills the slot behind the last one in use
    logic slot_room;
    logic slot_fill;

    assign slot_room = |(slot_tail & ~slot_valid);
    assign slot_fill = capture && slot_room;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_valid <= '0;
            slot_head <= SLOTS'(1);
            slot_head_copy <= {WORD_COPIES{SLOTS'(1)}};
            slot_tail <= SLOTS'(1);
        end else if (flush) begin
            slot_valid <= '0;
            slot_head <= SLOTS'(1);
            slot_head_copy <= {WORD_COPIES{SLOTS'(1)}};
            slot_tail <= SLOTS'(1);
        end else begin
            slot_valid <= (slot_valid & ~({SLOTS{exec_done}} & slot_head)) | ({SLOTS{slot_fill}} & slot_tail);
            if (exec_done) begin
                slot_head <= {slot_head[SLOTS-2:0], slot_head[SLOTS-1]};
                for (int c = 0; c < WORD_COPIES; c++) begin
                    slot_head_copy[c] <= {slot_head_copy[c][SLOTS-2:0], slot_head_copy[c][SLOTS-1]};
                end
            end
            if (slot_fill) begin
                slot_tail <= {slot_tail[SLOTS-2:0], slot_tail[SLOTS-1]};
            end
        end
    end

    // captured words, registered at the macro outputs
    logic [127:0] capture_obj;
    logic [127:0] capture_route;

    assign capture_obj = obj_rdata[read_object[1:0]];
    assign capture_route = route_rdata[read_route[0]];

    // the words are written whether or not a flush drops the capture, so the write enable stays off the execute path
    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (read_valid && slot_tail[s] && !slot_valid[s]) begin
                slot_step[s] <= read_step;
                slot_object[s] <= read_object;
                slot_obj_claim[s] <= read_obj_claim;
                slot_route[s] <= read_route;
                slot_route_claim[s] <= read_route_claim;
                slot_route_read[s] <= read_route_read;
                slot_walks[s] <= read_walks;
                slot_soft[s] <= read_soft;
                slot_obj_word[s] <= capture_obj;
                slot_route_word[s] <= capture_route;
            end
        end
    end

    // issue pointer; a flush replays everything behind the head
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_ptr <= '0;
            issue_copy <= '0;
            issued <= '0;
        end else if (flush) begin
            issue_ptr <= head + 4'd1;
            issue_copy <= {ISSUE_COPIES{head + 4'd1}};
            issued <= 5'd1;
        end else begin
            if (issue_go && !seq_active) begin
                issue_ptr <= issue_ptr + 4'd1;
                for (int c = 0; c < ISSUE_COPIES; c++) begin
                    issue_copy[c] <= issue_copy[c] + 4'd1;
                end
            end
            issued <= issued + {4'd0, issue_go && !seq_active} - {4'd0, retire};
        end
    end

    // sequencer
    logic seq_register_step;
    logic seq_swap;
    logic seq_walk;
    logic seq_retire;
    logic depth_skip;

    assign seq_register_step = seq_active && !seq_wait && !seq_inflight && seq_mask != '0 && !seq_memory && !slot_yield;
    assign seq_swap = seq_register_step && int'(seq_step) == SWAP;
    assign seq_walk = seq_register_step && int'(seq_step) == WALK;
    assign seq_retire = seq_active && !seq_inflight && seq_mask == '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seq_active <= 1'b0;
            seq_wait <= 1'b0;
            seq_inflight <= 1'b0;
            seq_mask <= '0;
            walk_hold <= 1'b0;
        end else begin
            if (flush) begin
                seq_active <= 1'b1;
                seq_wait <= head_type == OP_RESULT && relink;
                seq_mask <= start_mask;
            end else begin
                if (seq_retire) begin
                    seq_active <= 1'b0;
                end
                if (seq_wait && walk_hold && !walk_busy) begin
                    seq_wait <= 1'b0;
                end
                if (issue_go && seq_active) begin
                    seq_inflight <= 1'b1;
                end
                if (step_done) begin
                    seq_inflight <= 1'b0;
                    seq_mask[exec_step] <= 1'b0;
                    if (int'(exec_step) == NEW_HEAD) begin
                        seq_mask[HEAD_PREV] <= route_word[79] && 11'(route_word[78:69]) < 11'(NUM_OBJECTS);
                    end
                end
                if (seq_register_step && (!seq_walk || walk_room || depth_skip)) begin
                    seq_mask[seq_step] <= 1'b0;
                    if (int'(seq_step) == NEW_HEAD) begin
                        seq_mask[HEAD_PREV] <= unres_head_valid && 11'(unres_head) < 11'(NUM_OBJECTS);
                    end
                end
            end

            // the walker starts no walk while list links change
            walk_hold <= (flush && head_type == OP_RESULT && relink) || (seq_active && seq_mask[OBJ_FINAL]);
        end
    end

    always_ff @(posedge clk) begin
        if (flush && head_type == OP_RESULT) begin
            ctx_prev <= obj_word[82:72];
            ctx_next <= obj_word[71:61];
            ctx_old_resolved <= obj_word[93];
            ctx_old_route <= obj_word[40:32];
            ctx_carried <= obj_word[92:83];
            ctx_adjacency <= result_adjacency;
        end
        if (flush && head_type == OP_EVENT) begin
            ctx_old_next_hop <= route_word[68:59];
            ctx_adjacency <= obj_word[60:41];
        end
        if (step_done && int'(exec_step) == SET_CARRIED) begin
            ctx_adjacency <= obj_word[60:41];
        end
        if (step_done && int'(exec_step) == NEW_HEAD) begin
            ctx_head <= route_word[79:69];
            ctx_adjacency <= route_word[57:38];
        end
        if (seq_register_step && int'(seq_step) == NEW_HEAD) begin
            ctx_head <= {unres_head_valid, unres_head};
            ctx_adjacency <= '0;
        end
    end

    // list ends of the route to be walked, kept from its last read in the sequence
    assign ends_stale = route_store && (exec_soft || int'(exec_step) == OLD_ENDS || int'(exec_step) == NEW_HEAD);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ctx_ends_valid <= 1'b0;
        end else if (flush || ends_stale) begin
            ctx_ends_valid <= 1'b0;
        end else if (step_done && (int'(exec_step) == ROUTE_WRITE || int'(exec_step) == CARRIED_ADJ)) begin
            ctx_ends_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (step_done) begin
            ctx_ends <= route_word[90:69];
        end
    end

    // unresolved list ends
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            unres_head_valid <= 1'b0;
            unres_tail_valid <= 1'b0;
            unres_head <= '0;
            unres_tail <= '0;
        end else if (unres_write) begin
            {unres_head_valid, unres_head} <= unres_wdata[10:0];
            {unres_tail_valid, unres_tail} <= unres_wdata[26:16];
        end else if (seq_register_step && int'(seq_step) == OLD_ENDS) begin
            if (!ctx_prev[10]) begin
                {unres_head_valid, unres_head} <= ctx_next;
            end
            if (!ctx_next[10]) begin
                {unres_tail_valid, unres_tail} <= ctx_prev;
            end
        end else if (seq_register_step && int'(seq_step) == NEW_HEAD) begin
            {unres_head_valid, unres_head} <= {1'b1, head_object};
            if (!unres_tail_valid) begin
                {unres_tail_valid, unres_tail} <= {1'b1, head_object};
            end
        end
    end

    assign unres_rdata = {5'd0, unres_tail_valid, unres_tail, 5'd0, unres_head_valid, unres_head};

    // first route whose walk was skipped at depth 3
    logic       skipped_valid;
    logic [8:0] skipped_route;

    assign depth_skip = (seq_walk && head_type == OP_RESULT && head_depth == 2'd3) || (exec_done && pass_skip);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            skipped_valid <= 1'b0;
            skipped_route <= '0;
        end else if (skipped_clear) begin
            skipped_valid <= 1'b0;
        end else if (depth_skip && !skipped_valid) begin
            skipped_valid <= 1'b1;
            skipped_route <= seq_walk ? ctx_carried[8:0] : exec_route;
        end
    end

    assign skipped_rdata = {skipped_valid, 22'd0, skipped_route};

    // retirement and outputs
    assign retire = (exec_done && pass_retire) || seq_retire;
    assign object_done = retire && head_type == OP_RESULT;
    assign inc_evt_refused = exec_done && pass_refused;
    assign inc_depth_skips = depth_skip;

    always_comb begin
        swap_valid = 1'b0;
        swap_data = pass_swap_data;
        if (result_swap) begin
            swap_valid = 1'b1;
            swap_data = result_swap_data;
        end else if (exec_done && pass_swap) begin
            swap_valid = 1'b1;
        end else if (seq_swap) begin
            swap_valid = 1'b1;
            swap_data = {ctx_carried[9], !head_resolved, 1'b1, head_depth, new_route, ctx_adjacency, head_object};
        end
    end

    always_comb begin
        walk_valid = 1'b0;
        walk_kind = WALK_ROUTE;
        walk_arg = {1'b0, event_route};
        walk_depth = 2'd0;
        walk_ends_valid = 1'b0;
        walk_ends = route_word[90:69];
        if (exec_done && pass_walk && head_type == OP_RESULT) begin
            walk_valid = 1'b1;
            walk_arg = {1'b0, exec_route};
            walk_depth = head_depth + 2'd1;
            walk_ends_valid = 1'b1;
        end else if (exec_done && pass_walk) begin
            walk_valid = 1'b1;
            walk_kind = event_kind == 3'd3 ? WALK_UNRESOLVED : WALK_ROUTE;
            walk_ends_valid = !event_kind[1];
        end else if (seq_walk && walk_room) begin
            walk_ends_valid = ctx_ends_valid;
            walk_ends = ctx_ends;
            if (head_type == OP_RESULT) begin
                walk_valid = head_depth != 2'd3;
                walk_arg = {1'b0, ctx_carried[8:0]};
                walk_depth = head_depth + 2'd1;
            end else begin
                walk_valid = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            win_done <= 1'b0;
        end else begin
            win_done <= exec_done && pass_window;
        end
    end

    always_ff @(posedge clk) begin
        if (exec_done && pass_window) begin
            win_rdata <= head_payload[10] ? route_word : obj_word;
        end
    end

endmodule
