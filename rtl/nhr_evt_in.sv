module nhr_evt_in (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        evt_valid,
    input  logic [71:0] evt_data,
    output logic        evt_ready,

    input  logic        accept,

    output logic        out_valid,
    output logic [71:0] out_data,
    input  logic        out_ready,

    output logic        empty
);

    logic        taken;
    logic        popped;
    logic        moved;
    logic        port_valid;
    logic [71:0] port_data;
    logic        second_valid;
    logic [71:0] second_data;
    logic        port_valid_next;
    logic        out_valid_next;
    logic        second_valid_next;

    assign taken = evt_valid && evt_ready;
    assign popped = out_valid && out_ready;
    assign moved = port_valid && (!second_valid || popped);

    // port register
    assign port_valid_next = taken || (port_valid && !moved);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= port_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (taken) begin
            port_data <= evt_data;
        end
    end

    // skid buffer, head drives the outputs
    assign out_valid_next = (out_valid && !popped) || second_valid || moved;
    assign second_valid_next = (second_valid && !(popped && !moved)) || (out_valid && !popped && moved);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            out_valid <= out_valid_next;
            second_valid <= second_valid_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!out_valid || popped) begin
            out_data <= second_valid ? second_data : port_data;
        end
        if (second_valid_next) begin
            second_data <= (second_valid && !popped) ? second_data : port_data;
        end
    end

    // ready is registered, so it only rises while a word can still be taken in the cycle after
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            evt_ready <= 1'b0;
        end else begin
            evt_ready <= accept && !(port_valid_next && out_valid_next && second_valid_next);
        end
    end

    assign empty = !evt_ready && !port_valid && !out_valid && !second_valid;

endmodule
