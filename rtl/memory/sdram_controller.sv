// SDRAM controller

// the power-up value of powered_up is intended, not a missing reset
/* verilator lint_off PROCASSINIT */

module sdram_controller #(
    parameter int INIT_WAIT = 25_000,
    parameter int REFRESH_INTERVAL = 900,
    parameter int READ_CAPTURE = 4,
    parameter int TAG_WIDTH = 3
) (
    input  logic                 clk,
    input  logic                 rst,
    output logic                 init_done,
    output logic                 refresh_due,
    output logic                 rows_closed,

    input  logic                 req_valid,
    input  logic                 req_write,
    input  logic [20:0]          req_burst,
    input  logic [TAG_WIDTH-1:0] req_tag,
    output logic                 req_ready,

    output logic                 wdata_pull,
    output logic                 wdata_last,
    output logic [TAG_WIDTH-1:0] wdata_tag,

    output logic                 rdata_valid,
    output logic                 rdata_last,
    output logic [TAG_WIDTH-1:0] rdata_tag,

    output logic                 pad_cs_n,
    output logic                 pad_ras_n,
    output logic                 pad_cas_n,
    output logic                 pad_we_n,
    output logic [1:0]           pad_ba,
    output logic [12:0]          pad_addr,
    output logic                 pad_dq_oe
);

    // device timing in cycles of 8 ns
    localparam int T_RCD = 3;
    localparam int T_RP = 3;
    localparam int T_RAS = 6;
    localparam int T_RC = 8;
    localparam int T_WR = 2;
    localparam int T_RFC = 9;
    localparam int T_MRD = 2;
    localparam int T_RRD = 2;
    localparam int CAS_LATENCY = 3;
    localparam int BURST = 8;
    localparam int TURNAROUND = 2;
    localparam int INIT_REFRESHES = 8;
    localparam int SETTLE = 16;
    localparam logic [12:0] MODE_WORD = 13'h033;

    // command encodings {cs_n, ras_n, cas_n, we_n}
    localparam logic [3:0] CMD_INHIBIT   = 4'b1111;
    localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
    localparam logic [3:0] CMD_READ      = 4'b0101;
    localparam logic [3:0] CMD_WRITE     = 4'b0100;
    localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
    localparam logic [3:0] CMD_REFRESH   = 4'b0001;
    localparam logic [3:0] CMD_MODE      = 4'b0000;

    // The command passes an extra register here and two at each side, so
    // that it reaches the pins together with the write data, which is pulled
    // a cycle after the decision and registered twice on its way out.
    // READ_CAPTURE counts cycles from the command on the pins to the first
    // word in the input register.
    localparam int READ_DELAY = 5 + READ_CAPTURE;

    // split the burst address
    logic [1:0]  req_bank;
    logic [12:0] req_row;
    logic [8:0]  req_column;

    assign req_bank = req_burst[7:6];
    assign req_row = req_burst[20:8];
    assign req_column = {req_burst[5:0], 3'b000};

    // bank state and timers
    logic [3:0]       bank_open;
    logic [12:0]      bank_row [4];
    logic [3:0]       act_wait [4];
    logic [1:0]       rw_wait [4];
    logic [3:0]       pre_wait [4];
    logic             rrd_wait;
    logic [3:0]       cmd_wait;
    logic [2:0]       read_wait;
    logic [3:0]       write_wait;

    // initialization and refresh
    typedef enum logic [2:0] {
        INIT_SETTLE, INIT_WAITING, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE
    } init_state_t;
    init_state_t      init_state;
    logic [14:0]      init_count;
    logic [3:0]       init_refreshes;
    logic [9:0]       refresh_count;

    // decision of this cycle
    logic [3:0]       next_cmd;
    logic [1:0]       next_ba;
    logic [12:0]      next_addr;
    logic             issue_act, issue_pre, issue_pre_all, issue_read, issue_write;
    logic             issue_refresh, issue_mode;

    logic             head_known, head_open, head_hit;
    logic             head_access_ready, head_pre_ready, head_act_ready;
    logic             cmd_ready, all_precharge_ok, all_act_ok, any_open;
    logic [3:0]       act_ready, pre_ready;

    // The row check of the waiting request is registered. It is trusted only
    // when neither the request nor the bank state changed in the cycle before,
    // which costs nothing because ACTIVE and PRECHARGE are followed by waits.
    // The timer checks of the request are registered on the same terms.
    // Every timer that they read counts down freely in that case, except that
    // a refresh reloads the ACTIVE waits, so a timer of 1 or 0 reads as done.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            head_known <= 1'b0;
            head_open <= 1'b0;
            head_hit <= 1'b0;
            head_access_ready <= 1'b0;
            head_pre_ready <= 1'b0;
            head_act_ready <= 1'b0;
        end else begin
            head_known <= req_valid && !req_ready && !issue_act && !issue_pre && !issue_pre_all;
            head_open <= bank_open[req_bank];
            head_hit <= bank_open[req_bank] && (bank_row[req_bank] == req_row);
            head_access_ready <= (rw_wait[req_bank] <= 2'd1)
                                 && (req_write ? (write_wait <= 4'd1) : (read_wait <= 3'd1));
            head_pre_ready <= (pre_wait[req_bank] <= 4'd1);
            head_act_ready <= (act_wait[req_bank] <= 4'd1) && !issue_refresh;
        end
    end

    // Keep a done flag beside every other timer, loaded a cycle ahead from
    // the next timer value. Every load of these timers is at least 1.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cmd_ready <= 1'b1;
            act_ready <= '1;
            pre_ready <= '1;
        end else begin
            cmd_ready <= (cmd_wait <= 4'd1) && !issue_refresh && !issue_mode;
            for (int b = 0; b < 4; b++) begin
                act_ready[b] <= (act_wait[b] <= 4'd1) && !issue_refresh && !issue_pre_all
                                && !((issue_act || issue_pre) && req_bank == 2'(b));
                pre_ready[b] <= (pre_wait[b] <= 4'd1)
                                && !((issue_act || issue_read || issue_write) && req_bank == 2'(b));
            end
        end
    end

    always_comb begin
        all_precharge_ok = 1'b1;
        for (int b = 0; b < 4; b++)
            if (bank_open[b] && !pre_ready[b])
                all_precharge_ok = 1'b0;
    end

    assign all_act_ok = &act_ready;
    assign any_open = |bank_open;

    // pick one command
    always_comb begin
        issue_act = 1'b0;
        issue_pre = 1'b0;
        issue_pre_all = 1'b0;
        issue_read = 1'b0;
        issue_write = 1'b0;
        issue_refresh = 1'b0;
        issue_mode = 1'b0;

        if (cmd_ready) begin
            if (!init_done) begin
                case (init_state)
                    INIT_PRECHARGE: issue_pre_all = 1'b1;
                    INIT_REFRESH:   issue_refresh = all_act_ok;
                    INIT_MODE:      issue_mode = all_act_ok;
                    default: ;
                endcase
            end else if (refresh_due) begin
                if (any_open)
                    issue_pre_all = all_precharge_ok;
                else
                    issue_refresh = all_act_ok;
            end else if (req_valid && head_known) begin
                if (head_hit) begin
                    if (req_write)
                        issue_write = head_access_ready;
                    else
                        issue_read = head_access_ready;
                end else if (head_open) begin
                    issue_pre = head_pre_ready;
                end else begin
                    issue_act = head_act_ready && !rrd_wait;
                end
            end
        end
    end

`ifndef SYNTHESIS
    // check the registered timer flags against the timers
    always @(posedge clk) begin
        if (!rst && cmd_ready != (cmd_wait == '0))
            $error("%m: timer_flags_match failed, cmd_ready %0d against cmd_wait %0d", cmd_ready, cmd_wait);
        for (int b = 0; b < 4; b++) begin
            if (!rst && act_ready[b] != (act_wait[b] == '0))
                $error("%m: timer_flags_match failed, act_ready[%0d] %0d against act_wait %0d", b, act_ready[b], act_wait[b]);
            if (!rst && pre_ready[b] != (pre_wait[b] == '0))
                $error("%m: timer_flags_match failed, pre_ready[%0d] %0d against pre_wait %0d", b, pre_ready[b], pre_wait[b]);
        end
        if (!rst && init_done && req_valid && head_known) begin
            if (head_access_ready != ((rw_wait[req_bank] == '0)
                                      && (req_write ? (write_wait == '0) : (read_wait == '0))))
                $error("%m: head_flags_match failed, head_access_ready %0d in bank %0d", head_access_ready, req_bank);
            if (head_pre_ready != (pre_wait[req_bank] == '0))
                $error("%m: head_flags_match failed, head_pre_ready %0d against pre_wait %0d", head_pre_ready, pre_wait[req_bank]);
            if (head_act_ready != (act_wait[req_bank] == '0))
                $error("%m: head_flags_match failed, head_act_ready %0d against act_wait %0d", head_act_ready, act_wait[req_bank]);
        end
    end
`endif

    assign req_ready = issue_read || issue_write;

    always_comb begin
        next_cmd = CMD_INHIBIT;
        next_ba = req_bank;
        next_addr = '0;
        if (issue_act) begin
            next_cmd = CMD_ACTIVE;
            next_addr = req_row;
        end else if (issue_pre) begin
            next_cmd = CMD_PRECHARGE;
        end else if (issue_pre_all) begin
            next_cmd = CMD_PRECHARGE;
            next_addr[10] = 1'b1;
        end else if (issue_read) begin
            next_cmd = CMD_READ;
            next_addr[8:0] = req_column;
        end else if (issue_write) begin
            next_cmd = CMD_WRITE;
            next_addr[8:0] = req_column;
        end else if (issue_refresh) begin
            next_cmd = CMD_REFRESH;
        end else if (issue_mode) begin
            next_cmd = CMD_MODE;
            next_ba = 2'b00;
            next_addr = MODE_WORD;
        end
    end

    // register the command twice
    logic [3:0]  stage_cmd;
    logic [1:0]  stage_ba;
    logic [12:0] stage_addr;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_cmd <= CMD_INHIBIT;
            stage_ba <= '0;
            stage_addr <= '0;
            {pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n} <= CMD_INHIBIT;
            pad_ba <= '0;
            pad_addr <= '0;
        end else begin
            stage_cmd <= next_cmd;
            stage_ba <= next_ba;
            stage_addr <= next_addr;
            {pad_cs_n, pad_ras_n, pad_cas_n, pad_we_n} <= stage_cmd;
            pad_ba <= stage_ba;
            pad_addr <= stage_addr;
        end
    end

    // count down the timers
    function automatic logic [3:0] later4(input logic [3:0] current, input int cycles);
        logic [3:0] wanted;
        wanted = 4'(cycles - 1);
        return (current > wanted) ? current - 1'b1 : wanted;
    endfunction

    function automatic logic [3:0] tick4(input logic [3:0] current);
        return (current != '0) ? current - 1'b1 : current;
    endfunction

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bank_open <= '0;
            for (int b = 0; b < 4; b++) begin
                bank_row[b] <= '0;
                act_wait[b] <= '0;
                rw_wait[b] <= '0;
                pre_wait[b] <= '0;
            end
            rrd_wait <= 1'b0;
            cmd_wait <= '0;
            read_wait <= '0;
            write_wait <= '0;
        end else begin
            for (int b = 0; b < 4; b++) begin
                act_wait[b] <= tick4(act_wait[b]);
                rw_wait[b] <= (rw_wait[b] != '0) ? rw_wait[b] - 1'b1 : rw_wait[b];
                pre_wait[b] <= tick4(pre_wait[b]);
            end
            rrd_wait <= 1'b0;
            cmd_wait <= tick4(cmd_wait);
            read_wait <= (read_wait != '0) ? read_wait - 1'b1 : read_wait;
            write_wait <= tick4(write_wait);

            // Each bank updates from its own timers, so the bank of the
            // request only enables and never selects a timer value.
            for (int b = 0; b < 4; b++) begin
                if (req_bank == 2'(b)) begin
                    if (issue_act) begin
                        bank_open[b] <= 1'b1;
                        bank_row[b] <= req_row;
                        act_wait[b] <= 4'(T_RC - 1);
                        rw_wait[b] <= 2'(T_RCD - 1);
                        pre_wait[b] <= 4'(T_RAS - 1);
                    end

                    if (issue_pre) begin
                        bank_open[b] <= 1'b0;
                        act_wait[b] <= later4(act_wait[b], T_RP);
                    end

                    // a read ends its burst before precharge, a write waits for recovery
                    if (issue_read)
                        pre_wait[b] <= later4(pre_wait[b], BURST);
                    if (issue_write)
                        pre_wait[b] <= later4(pre_wait[b], BURST - 1 + T_WR);
                end
            end

            if (issue_act)
                rrd_wait <= (T_RRD > 1);

            if (issue_pre_all) begin
                bank_open <= '0;
                for (int b = 0; b < 4; b++)
                    act_wait[b] <= later4(act_wait[b], T_RP);
            end

            if (issue_refresh) begin
                for (int b = 0; b < 4; b++)
                    act_wait[b] <= 4'(T_RFC - 1);
                cmd_wait <= 4'(T_RFC - 1);
            end

            if (issue_mode)
                cmd_wait <= 4'(T_MRD - 1);

            if (issue_read) begin
                read_wait <= 3'(BURST - 1);
                write_wait <= 4'(BURST + CAS_LATENCY + TURNAROUND - 1);
            end

            if (issue_write) begin
                read_wait <= 3'(BURST - 1);
                write_wait <= 4'(BURST - 1);
            end
        end
    end

    // The flag is set once and survives a reset of this domain, so only the
    // first initialization after configuration waits 200 us. A later reset
    // closes the rows left open after a short settling time, to keep within
    // tRAS(max) and the refresh interval.
    logic powered_up = 1'b0;

    always_ff @(posedge clk) begin
        if (init_done)
            powered_up <= 1'b1;
    end

    // step through initialization
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            init_done <= 1'b0;
            init_state <= INIT_SETTLE;
            init_count <= '0;
            init_refreshes <= '0;
        end else if (!init_done) begin
            case (init_state)
                INIT_SETTLE: begin
                    init_count <= init_count + 1'b1;
                    if (init_count == 15'(SETTLE - 1)) begin
                        init_count <= '0;
                        if (powered_up)
                            init_state <= INIT_PRECHARGE;
                        else
                            init_state <= INIT_WAITING;
                    end
                end
                INIT_WAITING: begin
                    init_count <= init_count + 1'b1;
                    if (init_count == 15'(INIT_WAIT - 1))
                        init_state <= INIT_PRECHARGE;
                end
                INIT_PRECHARGE:
                    if (issue_pre_all)
                        init_state <= INIT_REFRESH;
                INIT_REFRESH:
                    if (issue_refresh) begin
                        init_refreshes <= init_refreshes + 1'b1;
                        if (init_refreshes == 4'(INIT_REFRESHES - 1))
                            init_state <= INIT_MODE;
                    end
                INIT_MODE:
                    if (issue_mode)
                        init_done <= 1'b1;
                default: ;
            endcase
        end
    end

    // note a precharge since the last accepted request
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            rows_closed <= 1'b1;
        else if (issue_pre || issue_pre_all)
            rows_closed <= 1'b1;
        else if (req_ready)
            rows_closed <= 1'b0;
    end

    // request a refresh every interval
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            refresh_count <= '0;
            refresh_due <= 1'b0;
        end else begin
            if (refresh_count == 10'(REFRESH_INTERVAL - 1))
                refresh_count <= '0;
            else
                refresh_count <= refresh_count + 1'b1;

            if (refresh_count == 10'(REFRESH_INTERVAL - 1) && init_done)
                refresh_due <= 1'b1;
            else if (issue_refresh)
                refresh_due <= 1'b0;
        end
    end

    // pull write data one cycle after the decision
    logic [2:0] write_beat;
    logic       write_active;

    always_ff @(posedge clk) begin
        if (issue_write)
            wdata_tag <= req_tag;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_active <= 1'b0;
            write_beat <= '0;
        end else if (issue_write) begin
            write_active <= 1'b1;
            write_beat <= '0;
        end else if (write_active) begin
            write_beat <= write_beat + 1'b1;
            if (write_beat == 3'(BURST - 1))
                write_active <= 1'b0;
        end
    end

    assign wdata_pull = write_active;
    assign wdata_last = write_active && (write_beat == 3'(BURST - 1));

    // drive the data pins while the pulled words pass
    logic write_passing;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_passing <= 1'b0;
            pad_dq_oe <= 1'b0;
        end else begin
            write_passing <= write_active;
            pad_dq_oe <= write_passing;
        end
    end


    // time the read data
    logic [READ_DELAY:1]  read_marks;
    logic [TAG_WIDTH-1:0] read_tags [1:READ_DELAY];
    logic [2:0]           read_beat;
    logic                 read_active;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            read_marks <= '0;
        else
            read_marks <= {read_marks[READ_DELAY-1:1], issue_read};
    end

    always_ff @(posedge clk) begin
        for (int k = 2; k <= READ_DELAY; k++)
            read_tags[k] <= read_tags[k-1];
        read_tags[1] <= req_tag;
        if (read_marks[READ_DELAY])
            rdata_tag <= read_tags[READ_DELAY];
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_active <= 1'b0;
            read_beat <= '0;
        end else if (read_marks[READ_DELAY]) begin
            read_active <= 1'b1;
            read_beat <= '0;
        end else if (read_active) begin
            read_beat <= read_beat + 1'b1;
            if (read_beat == 3'(BURST - 1))
                read_active <= 1'b0;
        end
    end

    assign rdata_valid = read_active;
    assign rdata_last = read_active && (read_beat == 3'(BURST - 1));

endmodule
