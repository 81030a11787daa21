module nhr_tap (
    input  logic         tck,
    input  logic         trst_n,
    input  logic         tap_tms,
    input  logic         tap_tdi,
    output logic         tap_tdo,

    output logic         request_toggle,
    output logic         request_start,
    output logic         request_abort,

    input  logic         running,
    input  logic         report_toggle,
    input  logic         report_done,
    input  logic         report_pass,
    input  logic [12:0]  report_fail,
    input  logic [103:0] report_first_addr,
    output logic         report_taken
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET = 4'h0,
        RUN_TEST_IDLE    = 4'h1,
        SELECT_DR        = 4'h2,
        CAPTURE_DR       = 4'h3,
        SHIFT_DR         = 4'h4,
        EXIT1_DR         = 4'h5,
        PAUSE_DR         = 4'h6,
        EXIT2_DR         = 4'h7,
        UPDATE_DR        = 4'h8,
        SELECT_IR        = 4'h9,
        CAPTURE_IR       = 4'ha,
        SHIFT_IR         = 4'hb,
        EXIT1_IR         = 4'hc,
        PAUSE_IR         = 4'hd,
        EXIT2_IR         = 4'he,
        UPDATE_IR        = 4'hf
    } tap_state_t;

    localparam logic [3:0] IDCODE = 4'b0001;
    localparam logic [3:0] BIST_CTRL = 4'b0010;
    localparam logic [3:0] BIST_STATUS = 4'b0011;
    localparam logic [31:0] IDCODE_VALUE = 32'h1D4E5001;
    localparam int STATUS_BITS = 120;

    tap_state_t state;
    tap_state_t state_next;
    logic [3:0] instruction;
    logic [3:0] instruction_shift;
    logic [STATUS_BITS-1:0] data_shift;

    // controller
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tap_tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tap_tms ? SELECT_DR : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // instruction register
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction_shift <= IDCODE;
            instruction <= IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= IDCODE;
                CAPTURE_IR:       instruction_shift <= 4'b0101;
                SHIFT_IR:         instruction_shift <= {tap_tdi, instruction_shift[3:1]};
                UPDATE_IR:        instruction <= instruction_shift;
                default:          ;
            endcase
        end
    end

    // bist status seen from tck
    logic running_sync;
    logic report_toggle_sync;
    logic done_copy;
    logic pass_copy;
    logic [12:0] fail_copy;
    logic [103:0] first_addr_copy;
    logic [STATUS_BITS-1:0] status_capture;

    // no reset, so that trst_n stays a pure asynchronous reset; the synchronizers refill long
    // before the first Capture-DR
    nhr_sync #(
        .WIDTH(1)
    ) u_status_sync (
        .clk(tck),
        .rst_n(1'b1),
        .d(running),
        .q(running_sync)
    );

    nhr_sync #(
        .WIDTH(1)
    ) u_report_sync (
        .clk(tck),
        .rst_n(1'b1),
        .d(report_toggle),
        .q(report_toggle_sync)
    );

    // report copy
    // The core holds a word until report_taken returns its toggle, so the copy loads a settled word.
    always_ff @(posedge tck) begin
        if (report_toggle_sync != report_taken) begin
            done_copy <= report_done;
            pass_copy <= report_pass;
            fail_copy <= report_fail;
            first_addr_copy <= report_first_addr;
        end
    end

    // trst_n makes the core send its word again
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            report_taken <= 1'b0;
        end else begin
            report_taken <= report_toggle_sync;
        end
    end

    always_comb begin
        status_capture = '0;
        status_capture[0] = running_sync;
        status_capture[1] = done_copy;
        status_capture[2] = done_copy && pass_copy;
        for (int k = 0; k < 13; k++) begin
            status_capture[3 + 9 * k] = done_copy && fail_copy[k];
            for (int b = 0; b < 8; b++) begin
                status_capture[4 + 9 * k + b] = done_copy && first_addr_copy[8 * k + b];
            end
        end
    end

    // data registers
    always_ff @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:      data_shift[31:0] <= IDCODE_VALUE;
                BIST_CTRL:   data_shift[1:0] <= 2'b00;
                BIST_STATUS: data_shift <= status_capture;
                default:     data_shift[0] <= 1'b0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:      data_shift[31:0] <= {tap_tdi, data_shift[31:1]};
                BIST_CTRL:   data_shift[1:0] <= {tap_tdi, data_shift[1]};
                BIST_STATUS: data_shift <= {tap_tdi, data_shift[STATUS_BITS-1:1]};
                default:     data_shift[0] <= tap_tdi;
            endcase
        end
    end

    // bist requests
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            request_toggle <= 1'b0;
        end else if (state == UPDATE_DR && instruction == BIST_CTRL && data_shift[1:0] != 2'b00) begin
            request_toggle <= !request_toggle;
        end
    end

    // The start and abort bits have no reset and change only with the toggle, so they are settled in the
    // cycle in which the core reads them, whenever trst_n falls.
    always_ff @(posedge tck) begin
        if (state == UPDATE_DR && instruction == BIST_CTRL && data_shift[1:0] != 2'b00) begin
            request_start <= data_shift[0];
            request_abort <= data_shift[1];
        end
    end

    // tdo on the falling edge
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tap_tdo <= 1'b0;
        end else if (state == SHIFT_DR) begin
            tap_tdo <= data_shift[0];
        end else if (state == SHIFT_IR) begin
            tap_tdo <= instruction_shift[0];
        end else begin
            tap_tdo <= 1'b0;
        end
    end

endmodule
