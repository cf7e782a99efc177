// Cine copy

module cine_copy #(
    parameter int HEAD_DELAY = 4
) (
    input  logic        clk,
    input  logic        rst,

    // event to copy, held from start to done
    input  logic        start,
    input  logic        buffer,
    input  logic [3:0]  index,
    input  logic [15:0] frame,
    input  logic        last,
    input  logic [3:0]  flags,
    output logic        done,

    // line store output registers as a shift chain
    output logic        ls_copy,
    output logic [9:0]  ls_copy_address,
    output logic        ls_load,
    output logic        ls_shift,
    input  logic [35:0] head_even,
    input  logic [35:0] head_odd,

    // cine FIFO write
    output logic        cine_valid,
    output logic [64:0] cine_data,
    input  logic        cine_ready
);

    localparam int DEPTH = 16;

    // round one 18-bit component to 16 bits
    function automatic logic [15:0] round_component(input logic [17:0] x);
        logic [16:0] shifted;

        shifted = 17'(({x[17], x} + 19'd2) >> 2);
        if (shifted[16] == shifted[15])
            return shifted[15:0];
        return shifted[16] ? 16'h8000 : 16'h7FFF;
    endfunction

    // word order
    logic       copying;
    logic       header_pending;
    logic [8:0] pair;
    logic [4:0] channel;
    logic [4:0] outstanding;
    logic       issue;
    logic       issue_data;
    logic       pop;

    assign issue = copying && !outstanding[4];
    assign issue_data = issue && !header_pending;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            copying <= 1'b0;
            header_pending <= 1'b0;
            pair <= '0;
            channel <= '0;
            ls_copy <= 1'b0;
            ls_copy_address <= '0;
            ls_load <= 1'b0;
            ls_shift <= 1'b0;
        end else begin
            ls_copy <= copying || start;
            ls_load <= issue_data && channel == '0;
            ls_shift <= issue_data && channel != '0;

            if (start) begin
                copying <= 1'b1;
                header_pending <= 1'b1;
                pair <= '0;
                channel <= '0;
                ls_copy_address <= {buffer, 9'd0};
            end else if (issue) begin
                header_pending <= 1'b0;
                if (issue_data) begin
                    channel <= channel + 5'd1;
                    if (channel == 5'd31) begin
                        pair <= pair + 9'd1;
                        if (pair == 9'd511)
                            copying <= 1'b0;
                    end

                    // the banks may move to the next pair once this one is loaded
                    if (channel == '0)
                        ls_copy_address[8:0] <= pair + 9'd1;
                end
            end
        end
    end

    // follow each word to the chain head
    logic [HEAD_DELAY:0] token_valid, token_header, token_zero, token_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            token_valid <= '0;
            token_header <= '0;
            token_zero <= '0;
            token_last <= '0;
        end else begin
            token_valid <= {token_valid[HEAD_DELAY-1:0], issue};
            token_header <= {token_header[HEAD_DELAY-1:0], issue && header_pending};
            token_zero <= {token_zero[HEAD_DELAY-1:0], issue_data && flags[channel[4:3]]};
            token_last <= {token_last[HEAD_DELAY-1:0], issue_data && pair == 9'd511 && channel == 5'd31};
        end
    end

    // capture the head
    logic [35:0] captured_even, captured_odd;
    logic        captured_valid, captured_header, captured_zero, captured_last;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            captured_valid <= 1'b0;
            captured_header <= 1'b0;
            captured_zero <= 1'b0;
            captured_last <= 1'b0;
            done <= 1'b0;
        end else begin
            captured_valid <= token_valid[HEAD_DELAY];
            captured_header <= token_header[HEAD_DELAY];
            captured_zero <= token_zero[HEAD_DELAY];
            captured_last <= token_last[HEAD_DELAY];
            done <= captured_valid && captured_last;
        end
    end

    always_ff @(posedge clk) begin
        captured_even <= head_even;
        captured_odd <= head_odd;
    end

    // round into the word
    logic [64:0] word;

    always_comb begin
        if (captured_header)
            word = {1'b1, 36'd0, flags, 3'd0, last, index, frame};
        else if (captured_zero)
            word = '0;
        else
            word = {1'b0, round_component(captured_odd[35:18]), round_component(captured_odd[17:0]),
                    round_component(captured_even[35:18]), round_component(captured_even[17:0])};
    end

    // Queue the words. Issue stops at DEPTH words not yet taken, which
    // counts the output register too, so the queue never overflows.
    logic [64:0] queue [DEPTH];
    logic [4:0]  write_pointer, read_pointer;
    logic        queue_empty;
    logic        out_valid;

    assign queue_empty = write_pointer == read_pointer;
    assign pop = out_valid && cine_ready;
    assign cine_valid = pop;

    always_ff @(posedge clk) begin
        if (captured_valid)
            queue[write_pointer[3:0]] <= word;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_pointer <= '0;
            read_pointer <= '0;
            out_valid <= 1'b0;
            cine_data <= '0;
            outstanding <= '0;
        end else begin
            if (captured_valid)
                write_pointer <= write_pointer + 5'd1;

            // refill the output register
            if (!out_valid || pop) begin
                out_valid <= !queue_empty;
                if (!queue_empty) begin
                    cine_data <= queue[read_pointer[3:0]];
                    read_pointer <= read_pointer + 5'd1;
                end
            end

            outstanding <= outstanding + 5'(issue) - 5'(pop);
        end
    end

endmodule
