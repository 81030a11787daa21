module nhr_mbist (
    input  logic                  clk,
    input  logic                  rst_n,

    input  logic                  start_axi,
    input  logic                  abort_axi,
    input  logic                  axi_rst_n,
    input  logic                  tap_request_toggle,
    input  logic                  tap_request_start,
    input  logic                  tap_request_abort,
    input  logic                  tap_report_taken,
    input  logic                  trst_n,

    input  logic                  tracker_idle,
    input  logic [15:0]           inject,
    input  logic                  test_enable,
    output logic                  hold_request,
    output logic                  tracker_disable,

    output logic                  bist_active,
    output logic                  bist_ce256,
    output logic                  bist_ce64,
    output logic                  bist_we,
    output logic [7:0]            bist_addr,
    output logic [255:0]          bist_wdata,
    input  logic [5:0][127:0]     rdata128,
    input  logic [31:0]           rdata32,
    input  logic [5:0][255:0]     rdata256,

    output logic                  running,
    output logic                  done,
    output logic                  pass,
    output logic [7:0]            runs,
    output logic [12:0]           fail,
    output logic [103:0]          first_addr,

    output logic                  report_toggle,
    output logic                  report_done,
    output logic                  report_pass,
    output logic [12:0]           report_fail,
    output logic [103:0]          report_first_addr
);

    typedef enum logic [1:0] {
        IDLE  = 2'd0,
        WAIT  = 2'd1,
        MARCH = 2'd2,
        DRAIN = 2'd3
    } bist_state_t;

    // tap requests
    logic trst_sync;
    logic request_toggle_sync;
    logic trst_delayed;
    logic trst_settled;
    logic request_toggle_delayed;
    logic request_toggle_seen;
    logic request_tap;
    logic start_tap;
    logic abort_tap;

    nhr_sync #(
        .WIDTH(2)
    ) u_tap_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d({trst_n, tap_request_toggle}),
        .q({trst_sync, request_toggle_sync})
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            trst_delayed <= 1'b0;
            trst_settled <= 1'b0;
            request_toggle_delayed <= 1'b0;
            request_toggle_seen <= 1'b0;
        end else begin
            trst_delayed <= trst_sync;
            trst_settled <= trst_delayed;
            request_toggle_delayed <= request_toggle_sync;
            request_toggle_seen <= request_toggle_delayed;
        end
    end

    // trst_n clears the toggle at the moment it is asserted, and the two can leave the
    // synchronizer a cycle apart. the toggle is compared one stage later than trst_sync, and
    // trst_settled covers the refill after a core reset, so neither shows as a request.
    assign request_tap = (request_toggle_delayed != request_toggle_seen) && trst_sync && trst_settled;

    // The start and abort bits are held in the TAP from the Update-DR that flips the toggle until the
    // next one, so both are read in one cycle here, at least two cycles after they last changed.
    assign start_tap = request_tap && tap_request_start;
    assign abort_tap = request_tap && tap_request_abort;

    // run control
    bist_state_t state;
    logic        owner_tap;
    logic        last_op;
    logic [1:0]  drain_count;
    logic        start;
    logic        abort;

    assign start = state == IDLE && (start_axi || start_tap) && !abort_axi && !abort_tap;
    assign abort = abort_axi
                || abort_tap
                || (owner_tap && !trst_sync)
                || (!owner_tap && !axi_rst_n);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            owner_tap <= 1'b0;
            drain_count <= 2'd0;
            tracker_disable <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
            pass <= 1'b0;
            runs <= 8'd0;
        end else begin
            tracker_disable <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= WAIT;
                        running <= 1'b1;
                        owner_tap <= !start_axi;
                        done <= 1'b0;
                        pass <= 1'b0;
                    end
                end
                WAIT: begin
                    if (abort) begin
                        state <= IDLE;
                        running <= 1'b0;
                        tracker_disable <= 1'b1;
                    end else if (tracker_idle) begin
                        state <= MARCH;
                    end
                end
                MARCH: begin
                    if (abort) begin
                        state <= IDLE;
                        running <= 1'b0;
                        tracker_disable <= 1'b1;
                    end else if (last_op) begin
                        state <= DRAIN;
                        drain_count <= 2'd0;
                    end
                end
                DRAIN: begin
                    drain_count <= drain_count + 2'd1;
                    if (abort) begin
                        state <= IDLE;
                        running <= 1'b0;
                        tracker_disable <= 1'b1;
                    end else if (drain_count == 2'd3) begin
                        state <= IDLE;
                        running <= 1'b0;
                        tracker_disable <= 1'b1;
                        done <= 1'b1;
                        pass <= !(|fail);
                        runs <= runs + 8'd1;
                    end
                end
                default: begin
                    state <= IDLE;
                    running <= 1'b0;
                end
            endcase
        end
    end

    // running is a register of its own, because the tap synchronizes it
    assign hold_request = running;
    assign bist_active = state == MARCH || state == DRAIN;

    // march c- sequence, run once with solid and once with checkerboard data
    logic       background;
    logic [2:0] element;
    logic       second_op;
    logic [7:0] address;
    logic       two_ops;
    logic       descending;
    logic       element_end;
    logic       op_read;
    logic       op_value;
    logic       op_even;

    assign two_ops = element != 3'd0 && element != 3'd5;
    assign descending = element == 3'd3 || element == 3'd4;
    assign element_end = descending ? address == 8'd0 : address == 8'd255;
    assign op_read = element != 3'd0 && !second_op;
    assign op_value = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
    assign op_even = op_value ^ (background & address[0]);
    assign last_op = background && element == 3'd5 && element_end;

    always_ff @(posedge clk) begin
        if (state != MARCH) begin
            background <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address <= 8'd0;
        end else if (two_ops && !second_op) begin
            second_op <= 1'b1;
        end else begin
            second_op <= 1'b0;
            if (!element_end) begin
                address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
                background <= 1'b1;
                element <= 3'd0;
                address <= 8'd0;
            end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
        end
    end

    // macro commands
    logic op_odd_value;
    logic op_even_value;

    always_ff @(posedge clk) begin
        if (!rst_n || state != MARCH) begin
            bist_ce256 <= 1'b0;
            bist_ce64 <= 1'b0;
            bist_we <= 1'b0;
        end else begin
            bist_ce256 <= 1'b1;
            bist_ce64 <= address[7:6] == 2'd0;
            bist_we <= !op_read;
        end
    end

    always_ff @(posedge clk) begin
        bist_addr <= address;
        op_even_value <= op_even;
        op_odd_value <= op_even ^ background;
    end

    assign bist_wdata = {128{op_odd_value, op_even_value}};

    // read pipeline: command, macro output, group compare, result
    logic       read_output;
    logic       read_output64;
    logic [7:0] addr_output;
    logic       read_compare;
    logic       read_compare64;
    logic [7:0] addr_compare;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_output <= 1'b0;
            read_output64 <= 1'b0;
            read_compare <= 1'b0;
            read_compare64 <= 1'b0;
        end else begin
            read_output <= bist_ce256 && !bist_we;
            read_output64 <= bist_ce64 && !bist_we;
            read_compare <= read_output;
            read_compare64 <= read_output64;
        end
    end

    always_ff @(posedge clk) begin
        addr_output <= bist_addr;
        addr_compare <= addr_output;
    end

    // the macro output is folded into groups of 16 bits in its read cycle and the groups are
    // combined a cycle later, because the whole 256-bit compare does not fit after the macro's
    // clock-to-output. the expected bits steer only the last gate of each group.
    function automatic logic differs(input logic [15:0] word, input logic even, input logic odd);
        logic [7:0] even_bits;
        logic [7:0] odd_bits;
        for (int i = 0; i < 8; i++) begin
            even_bits[i] = word[2 * i];
            odd_bits[i] = word[2 * i + 1];
        end
        return (even ? !(&even_bits) : |even_bits) || (odd ? !(&odd_bits) : |odd_bits);
    endfunction

    logic             even_output;
    logic             odd_output;
    logic [3:0][7:0]  group_object;
    logic [1:0][7:0]  group_route;
    logic [1:0]       group_level0;
    logic [5:0][15:0] group_level;

    always_ff @(posedge clk) begin
        even_output <= op_even_value;
        odd_output <= op_odd_value;
    end

    // the group registers are clocked only in the cycle after a read, so they stop outside a run
    logic compare_clk;

    nhr_clock_gate u_compare_gate (
        .clk(clk),
        .enable(read_output),
        .test_enable(test_enable),
        .gated_clk(compare_clk)
    );

    always_ff @(posedge compare_clk) begin
        for (int m = 0; m < 4; m++) begin
            for (int g = 0; g < 8; g++) begin
                group_object[m][g] <= differs(rdata128[m][16 * g +: 16], even_output, odd_output);
            end
        end
        for (int m = 0; m < 2; m++) begin
            for (int g = 0; g < 8; g++) begin
                group_route[m][g] <= differs(rdata128[4 + m][16 * g +: 16], even_output, odd_output);
            end
        end
        for (int g = 0; g < 2; g++) begin
            group_level0[g] <= differs(rdata32[16 * g +: 16], even_output, odd_output);
        end
        for (int m = 0; m < 6; m++) begin
            for (int g = 0; g < 16; g++) begin
                group_level[m][g] <= differs(rdata256[m][16 * g +: 16], even_output, odd_output);
            end
        end
    end

    // inject makes one macro's compare fail at one row, to check the result path
    logic [12:0] inject_hit;
    logic [12:0] mismatch;

    always_ff @(posedge clk) begin
        for (int m = 0; m < 13; m++) begin
            inject_hit[m] <= inject[2] && inject[7:4] == 4'(m) && addr_output == inject[15:8];
        end
    end

    always_comb begin
        for (int m = 0; m < 4; m++) begin
            mismatch[m] = read_compare && (|group_object[m] || inject_hit[m]);
        end
        for (int m = 0; m < 2; m++) begin
            mismatch[4 + m] = read_compare && (|group_route[m] || inject_hit[4 + m]);
        end
        mismatch[6] = read_compare && (|group_level0 || inject_hit[6]);
        for (int m = 0; m < 6; m++) begin
            mismatch[7 + m] = read_compare64 && (|group_level[m] || inject_hit[7 + m]);
        end
    end

    // result registers
    always_ff @(posedge clk) begin
        for (int m = 0; m < 13; m++) begin
            if (!rst_n || start) begin
                fail[m] <= 1'b0;
                first_addr[8 * m +: 8] <= 8'd0;
            end else if (mismatch[m] && !fail[m]) begin
                fail[m] <= 1'b1;
                first_addr[8 * m +: 8] <= addr_compare;
            end
        end
    end

    // status report to the tap
    // Each change of done is sent to the TAP as a new word with a flip of report_toggle. The next word
    // waits until the TAP returns the toggle on report_taken, so a word never changes while the TAP
    // loads it. A core reset, and a TAP reset seen through trst_sync, send the word again, so the TAP
    // learns of the core reset and reloads after its own.
    logic report_taken_sync;
    logic report_idle;
    logic report_fresh;
    logic done_delayed;

    // no reset, because a core reset sets the toggle against this one
    nhr_sync #(
        .WIDTH(1)
    ) u_report_sync (
        .clk(clk),
        .rst_n(1'b1),
        .d(tap_report_taken),
        .q(report_taken_sync)
    );

    assign report_idle = report_toggle == report_taken_sync;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            report_toggle <= !report_taken_sync;
            report_done <= 1'b0;
        end else if (!trst_sync) begin
            report_toggle <= !report_taken_sync;
        end else if (report_idle && !report_fresh) begin
            report_toggle <= !report_toggle;
            report_done <= done;
        end
    end

    // a done that falls and rises again while a word is on its way still gives a new word
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_delayed <= 1'b0;
            report_fresh <= 1'b1;
        end else begin
            done_delayed <= done;
            if (done != done_delayed) begin
                report_fresh <= 1'b0;
            end else if (trst_sync && report_idle) begin
                report_fresh <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst_n && trst_sync && report_idle && !report_fresh && done) begin
            report_pass <= pass;
            report_fail <= fail;
            report_first_addr <= first_addr;
        end
    end

endmodule
