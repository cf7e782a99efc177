// SPI shift out

module transmit_spi #(
    parameter int HALF_BIT = 8
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [7:0]  length,
    input  logic [31:0] word,
    output logic        word_taken,
    output logic        busy,

    output logic        sclk,
    output logic        mosi,
    output logic        select
);

    localparam int PHASE_BITS = $clog2(2 * HALF_BIT);

    typedef enum logic [1:0] {
        IDLE,
        SHIFT,
        HOLD,
        GAP
    } state_t;

    state_t state;
    logic [PHASE_BITS-1:0] phase;
    logic [31:0] shift;
    logic [7:0]  remaining;
    logic [4:0]  bit_in_word;

    assign mosi = shift[31];

    // Decode the middle and the end of a bit one cycle ahead. The phase
    // restarts only where it has reached the middle or in IDLE, and the
    // counts change only at the end of a bit, at least 16 cycles before the
    // next end.
    logic bit_middle, bit_end, last_bit, last_of_word;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bit_middle <= 1'b0;
            bit_end <= 1'b0;
            last_bit <= 1'b0;
            last_of_word <= 1'b0;
        end else begin
            bit_middle <= (state != IDLE) && (phase == PHASE_BITS'(HALF_BIT - 2));
            bit_end <= (state == SHIFT) && (phase == PHASE_BITS'(2 * HALF_BIT - 2));
            last_bit <= (remaining == 8'd1);
            last_of_word <= (bit_in_word == 5'd31);
        end
    end

    // The clock idles low and rises in the middle of each bit, so data
    // changes only on falling edges. Words are taken MSB first, and the
    // next word must be on `word` before the last bit of the current one.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            phase <= '0;
            shift <= '0;
            remaining <= '0;
            bit_in_word <= '0;
            word_taken <= 1'b0;
            busy <= 1'b0;
            sclk <= 1'b0;
            select <= 1'b0;
        end else begin
            word_taken <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= SHIFT;
                        busy <= 1'b1;
                        phase <= '0;
                        shift <= word;
                        word_taken <= 1'b1;
                        remaining <= length;
                        bit_in_word <= '0;
                        select <= 1'b1;
                    end
                end

                SHIFT: begin
                    phase <= phase + 1'b1;
                    if (bit_middle)
                        sclk <= 1'b1;

                    // end the bit
                    if (bit_end) begin
                        sclk <= 1'b0;
                        remaining <= remaining - 1'b1;
                        bit_in_word <= bit_in_word + 1'b1;
                        if (last_bit) begin
                            state <= HOLD;
                            shift <= '0;
                        end else if (last_of_word) begin
                            shift <= word;
                            word_taken <= 1'b1;
                        end else begin
                            shift <= {shift[30:0], 1'b0};
                        end
                    end
                end

                // hold the select half a bit
                HOLD: begin
                    phase <= phase + 1'b1;
                    if (bit_middle) begin
                        state <= GAP;
                        phase <= '0;
                        select <= 1'b0;
                    end
                end

                // keep the select off
                GAP: begin
                    phase <= phase + 1'b1;
                    if (bit_middle) begin
                        state <= IDLE;
                        busy <= 1'b0;
                        phase <= '0;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
