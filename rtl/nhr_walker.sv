module nhr_walker #(
    parameter int NUM_OBJECTS = 1024
) (
    input  logic              clk,
    input  logic              rst_n,

    input  logic              push_valid,
    input  logic [1:0]        push_kind,
    input  logic [9:0]        push_arg,
    input  logic [1:0]        push_depth,
    input  logic              push_ends_valid,
    input  logic [21:0]       push_ends,
    input  logic              ends_stale,
    output logic              room,

    input  logic              cmd_valid,
    input  logic [1:0]        cmd_kind,
    input  logic [9:0]        cmd_arg,
    output logic              cmd_ready,

    input  logic              hold,
    output logic              busy,
    output logic              empty,

    input  logic [9:0]        unres_head,
    input  logic              unres_head_valid,
    input  logic [9:0]        unres_tail,
    input  logic              unres_tail_valid,

    output logic [3:0]        obj_req,
    output logic [3:0][7:0]   obj_row,
    output logic [3:0][1:0]   obj_depth,
    input  logic [3:0]        obj_grant,
    input  logic [3:0][127:0] obj_rdata,

    output logic [1:0]        route_req,
    output logic [1:0][7:0]   route_row,
    input  logic [1:0]        route_grant,
    input  logic [1:0][127:0] route_rdata,

    output logic              list_error
);

    localparam logic [1:0] KIND_ROUTE = 2'd0;
    localparam logic [1:0] KIND_UNRESOLVED = 2'd1;
    localparam logic [1:0] KIND_MARK = 2'd2;

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] ROUTE = 3'd1;
    localparam logic [2:0] ROUTE_DATA = 3'd2;
    localparam logic [2:0] PARTNER = 3'd3;
    localparam logic [2:0] STEP = 3'd4;
    localparam logic [2:0] DATA = 3'd5;
    localparam logic [2:0] DONE = 3'd6;

    // walk queue
    logic [7:0][13:0] queue;
    logic [2:0]       queue_head;
    logic [2:0]       queue_tail;
    logic [3:0]       queue_count;
    logic             queue_push;
    logic [13:0]      queue_entry;
    logic             queue_pop;
    logic [1:0]       head_kind;
    logic [9:0]       head_arg;
    logic [1:0]       head_depth;
    logic [7:0][21:0] queue_ends;
    logic [7:0]       queue_ends_valid;
    logic             head_direct;
    logic [10:0]      start_head;
    logic [10:0]      start_tail;

    // a mark of a number beyond the table is taken and dropped
    logic cmd_dropped;

    assign room = queue_count < 4'd8;
    assign cmd_ready = room && !push_valid;
    assign cmd_dropped = cmd_kind == 2'd3 && 11'(cmd_arg) >= 11'(NUM_OBJECTS);
    assign queue_push = push_valid || (cmd_valid && cmd_ready && !cmd_dropped);
    assign {head_kind, head_arg, head_depth} = queue[queue_head];

    always_comb begin
        if (push_valid) begin
            queue_entry = {push_kind, push_arg, push_depth};
        end else begin
            queue_entry = {cmd_kind - 2'd1, cmd_arg, 2'd0};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue[queue_tail] <= queue_entry;
            queue_ends[queue_tail] <= push_ends;
        end
    end

    // list ends read by the updater, dropped when a relink or a window write may have moved them
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            queue_ends_valid <= '0;
        end else if (ends_stale) begin
            queue_ends_valid <= '0;
        end else if (queue_push) begin
            queue_ends_valid[queue_tail] <= push_valid && push_ends_valid;
        end
    end

    // a walk with known ends skips the route read
    assign head_direct = head_kind == KIND_UNRESOLVED || (head_kind == KIND_ROUTE && queue_ends_valid[queue_head]);
    assign start_head = head_kind == KIND_UNRESOLVED ? {unres_head_valid, unres_head} : queue_ends[queue_head][10:0];
    assign start_tail = head_kind == KIND_UNRESOLVED ? {unres_tail_valid, unres_tail} : queue_ends[queue_head][21:11];

    // lanes
    logic [3:0][2:0]  state;
    logic [3:0]       paired;
    logic [3:0][1:0]  partner;
    logic [3:0]       backward;
    logic [3:0]       mark_only;
    logic [3:0][8:0]  route;
    logic [3:0][9:0]  position;
    logic [3:0][9:0]  marked;
    logic [3:0]       marked_valid;
    logic [3:0][10:0] steps;
    logic [3:0]       error;
    logic [3:0][1:0]  depth;

    // lane allocation
    logic [3:0] free;
    logic [3:0] first;
    logic [3:0] second;
    logic [1:0] first_index;
    logic [1:0] second_index;
    logic       start;
    logic       start_pair;

    assign busy = free != 4'hf;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            free[i] = state[i] == IDLE;
        end
        first = free & ~(free - 4'd1);
        second = (free & ~first) & ~((free & ~first) - 4'd1);
        first_index = {first[3] || first[2], first[3] || first[1]};
        second_index = {second[3] || second[2], second[3] || second[1]};
    end

    assign start = queue_count != 4'd0 && !hold && |free;
    // a second lane joins only a walk that has the walker to itself, which is when a long list matters
    assign start_pair = start && head_kind != KIND_MARK && |second && queue_count == 4'd1 && free == 4'hf;
    assign queue_pop = start;
    assign empty = queue_count == 4'd0 && free == 4'hf;

    // per-bank choice among the lanes
    logic [3:0] route_want;
    logic [3:0] step_want;
    logic [3:0] route_won;
    logic [3:0] step_won;
    logic [3:0] stop;
    logic [3:0] faulty;

    // a lane stops before reading an object that its partner has read, after the walk has read
    // every object, or at a link beyond the table; only a meeting ends it without an error
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            logic [10:0] total;
            logic        meet;
            logic        limit;
            logic        beyond;
            total = steps[i] + (paired[i] ? steps[partner[i]] : 11'd0);
            meet = marked_valid[partner[i]] && position[i] == marked[partner[i]];
            if (backward[i]) begin
                meet = meet || (state[partner[i]] == STEP && position[i] == position[partner[i]]);
            end
            meet = paired[i] && meet;
            limit = total >= 11'(NUM_OBJECTS);
            beyond = 11'(position[i]) >= 11'(NUM_OBJECTS);
            stop[i] = state[i] == STEP && (limit || meet || beyond);
            faulty[i] = !meet && (limit || beyond);
            route_want[i] = state[i] == ROUTE;
            step_want[i] = state[i] == STEP && !stop[i];
        end
    end

    always_comb begin
        logic [1:0] route_taken;
        logic [3:0] bank_taken;
        route_taken = '0;
        bank_taken = '0;
        route_req = '0;
        route_row = '0;
        obj_req = '0;
        obj_row = '0;
        obj_depth = '0;
        route_won = '0;
        step_won = '0;
        for (int i = 0; i < 4; i++) begin
            if (route_want[i] && !route_taken[route[i][0]]) begin
                route_taken[route[i][0]] = 1'b1;
                route_req[route[i][0]] = 1'b1;
                route_row[route[i][0]] = route[i][8:1];
                route_won[i] = 1'b1;
            end
            if (step_want[i] && !bank_taken[position[i][1:0]]) begin
                bank_taken[position[i][1:0]] = 1'b1;
                obj_req[position[i][1:0]] = 1'b1;
                obj_row[position[i][1:0]] = position[i][9:2];
                obj_depth[position[i][1:0]] = depth[i];
                step_won[i] = 1'b1;
            end
        end
    end

    // walk end, one a cycle
    logic [3:0] finish;
    logic [3:0] release_lane;
    logic [3:0] walk_error;

    always_comb begin
        logic found;
        found = 1'b0;
        release_lane = '0;
        for (int i = 0; i < 4; i++) begin
            finish[i] = state[i] == DONE && !backward[i] && (!paired[i] || state[partner[i]] == DONE);
            walk_error[i] = error[i] || (paired[i] && error[partner[i]]);
            if (finish[i] && !found) begin
                found = 1'b1;
                release_lane[i] = 1'b1;
                if (paired[i]) begin
                    release_lane[partner[i]] = 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            list_error <= 1'b0;
        end else begin
            list_error <= |(finish & release_lane & walk_error);
        end
    end

    // words seen by each lane
    logic [3:0][10:0] list_head;
    logic [3:0][10:0] list_tail;
    logic [3:0][10:0] link;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            list_head[i] = route_rdata[route[i][0]][79:69];
            list_tail[i] = route_rdata[route[i][0]][90:80];
            if (backward[i]) begin
                link[i] = obj_rdata[position[i][1:0]][82:72];
            end else begin
                link[i] = obj_rdata[position[i][1:0]][71:61];
            end
        end
    end

    // lane state
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= '0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                case (state[i])
                    IDLE: begin
                        if (start && first[i]) begin
                            if (head_kind == KIND_ROUTE && !head_direct) begin
                                state[i] <= ROUTE;
                            end else if (head_kind == KIND_MARK || start_head[10]) begin
                                state[i] <= STEP;
                            end else begin
                                state[i] <= DONE;
                            end
                        end else if (start_pair && second[i]) begin
                            if (head_kind == KIND_ROUTE && !head_direct) begin
                                state[i] <= PARTNER;
                            end else if (start_head[10] && start_tail[10]) begin
                                state[i] <= STEP;
                            end else begin
                                state[i] <= DONE;
                            end
                        end
                    end
                    ROUTE: begin
                        if (route_won[i] && route_grant[route[i][0]]) begin
                            state[i] <= ROUTE_DATA;
                        end
                    end
                    ROUTE_DATA: begin
                        state[i] <= list_head[i][10] ? STEP : DONE;
                    end
                    PARTNER: begin
                        if (state[partner[i]] == ROUTE_DATA) begin
                            state[i] <= list_head[i][10] && list_tail[i][10] ? STEP : DONE;
                        end
                    end
                    STEP: begin
                        if (stop[i]) begin
                            state[i] <= DONE;
                        end else if (step_won[i] && obj_grant[position[i][1:0]]) begin
                            state[i] <= DATA;
                        end
                    end
                    DATA: begin
                        state[i] <= link[i][10] && !mark_only[i] ? STEP : DONE;
                    end
                    DONE: begin
                        if (release_lane[i]) begin
                            state[i] <= IDLE;
                        end
                    end
                    default: begin
                        state[i] <= IDLE;
                    end
                endcase
            end
        end
    end

    // lane data
    always_ff @(posedge clk) begin
        for (int i = 0; i < 4; i++) begin
            if (state[i] == IDLE && start && (first[i] || (start_pair && second[i]))) begin
                paired[i] <= start_pair;
                partner[i] <= first[i] ? second_index : first_index;
                backward[i] <= !first[i];
                mark_only[i] <= head_kind == KIND_MARK;
                route[i] <= head_arg[8:0];
                depth[i] <= head_depth;
                marked_valid[i] <= 1'b0;
                steps[i] <= '0;
                error[i] <= 1'b0;
                if (first[i]) begin
                    position[i] <= head_kind == KIND_MARK ? head_arg : start_head[9:0];
                end else begin
                    position[i] <= start_tail[9:0];
                end
            end

            // route word: the leader takes the head, its partner the tail
            if (state[i] == ROUTE_DATA) begin
                position[i] <= list_head[i][9:0];
            end
            if (state[i] == PARTNER && state[partner[i]] == ROUTE_DATA) begin
                position[i] <= list_tail[i][9:0];
            end

            if (stop[i]) begin
                error[i] <= error[i] || faulty[i];
            end
            if (step_want[i] && step_won[i] && obj_grant[position[i][1:0]]) begin
                marked[i] <= position[i];
                marked_valid[i] <= 1'b1;
                steps[i] <= steps[i] + 11'd1;
            end

            if (state[i] == DATA && !mark_only[i]) begin
                position[i] <= link[i][9:0];
            end
        end
    end

endmodule
