// Cine loop reader

module cine_reader #(
    parameter int FIFO_DEPTH_LOG2 = 9
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic [9:0]  start_record,
    input  logic        abort,
    output logic        active,
    output logic        idle,

    // arbiter client
    output logic        read_request,
    output logic [20:0] read_burst,
    input  logic        read_taken,
    input  logic        read_returned,
    input  logic        read_returned_last,
    input  logic [63:0] read_data,

    // cine data FIFO, write side
    output logic        fifo_write,
    output logic [63:0] fifo_data,
    input  logic [FIFO_DEPTH_LOG2:0] fifo_level
);

    localparam int FIFO_DEPTH = 1 << FIFO_DEPTH_LOG2;
    localparam int RECORD_BURSTS = 2048;
    localparam logic [20:0] DATA_BASE = 21'h00_8000;
    localparam logic [20:0] HEADER_BASE = 21'h1E_8000;

    logic [9:0]  record;
    logic [11:0] read_next;
    logic [3:0]  reads_in_flight;
    logic [3:0]  returned_words;
    logic        discard;
    logic signed [FIFO_DEPTH_LOG2+2:0] room_left;

    // Burst 0 is the header, bursts 1 to 2,048 the data. The address is
    // set when the counter moves, so the arbiter sees a flop.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            read_burst <= HEADER_BASE;
        else if (read_taken)
            read_burst <= DATA_BASE + {record, read_next[10:0]};
        else if (start)
            read_burst <= HEADER_BASE + 21'(start_record);
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (!rst && read_burst != ((read_next == '0) ? HEADER_BASE + 21'(record)
                                                     : DATA_BASE + {record, 11'(read_next - 1'b1)}))
            $error("%m: read_burst_matches failed, burst %0d of record %0d at %h", read_next, record, read_burst);
`endif

    // keep the first four words of the header burst and every data word
    assign fifo_write = read_returned && !discard && (returned_words < 4'd4 || returned_words == 4'd8);
    assign fifo_data = read_data;
    assign idle = !active && (reads_in_flight == '0) && !read_taken;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            active <= 1'b0;
            read_request <= 1'b0;
            record <= '0;
            read_next <= '0;
            reads_in_flight <= '0;
            returned_words <= '0;
            discard <= 1'b0;
            room_left <= (FIFO_DEPTH_LOG2 + 3)'(FIFO_DEPTH - 8);
        end else begin
            if (start) begin
                active <= 1'b1;
                record <= start_record;
                read_next <= '0;
                returned_words <= '0;
                discard <= 1'b0;
            end

            if (read_taken) begin
                read_next <= read_next + 1'b1;
                if (read_next == 12'(RECORD_BURSTS))
                    active <= 1'b0;
            end

            // A bridge reset empties the FIFO, so the read ends here and
            // the data of its reads in flight are dropped.
            if (abort && active) begin
                active <= 1'b0;
                discard <= 1'b1;
            end

            // registered request, dropped for the cycle after a capture
            read_request <= active && !abort && !read_taken && (read_next <= 12'(RECORD_BURSTS))
                            && ($signed({2'b00, fifo_level}) <= room_left);

            reads_in_flight <= reads_in_flight + (read_taken ? 4'd1 : 4'd0)
                               - (read_returned_last ? 4'd1 : 4'd0);
            // Keep the room beside the words of reads in flight. A capture
            // drops the request for a cycle anyway, so the compare need not
            // see the capture of this cycle.
            room_left <= room_left - (read_taken ? (FIFO_DEPTH_LOG2 + 3)'(8) : '0)
                         + (read_returned ? (FIFO_DEPTH_LOG2 + 3)'(1) : '0);
            if (read_returned && returned_words != 4'd8)
                returned_words <= returned_words + 1'b1;
        end
    end

endmodule
