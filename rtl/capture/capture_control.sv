// Capture training, checks and slot choice

module capture_control #(
    parameter int SETTLE_WORDS = 16,
    parameter int CHECK_WORDS = 32,
    parameter int TRAIN_SETTLE_WORDS = 8,
    parameter int MEASURE_WORDS = 16,
    parameter int TRAIN_CHECK_WORDS = 16
) (
    input  logic            clk,
    input  logic            rst,
    input  logic [3:0]      pattern_count,
    input  logic            pattern_toggle_seen,
    input  logic            pattern_on,

    // per front end
    input  logic [3:0]      clock_running,
    input  logic [3:0][3:0] slot_seen,
    input  logic [3:0]      word_checked,
    input  logic [3:0]      word_ok,

    // register bus
    input  logic            rb_valid,
    input  logic            rb_write,
    input  logic [15:0]     rb_addr,
    // only FE_TRAIN takes write data, in bits 3:0
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]     rb_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0]     rb_rdata,

    output logic [3:0][3:0] slip,
    output logic [3:0][1:0] own_slot,
    output logic            sample_strobe,
    output logic [3:0]      slot_delay,
    output logic [3:0]      aligned,
    output logic [3:0]      flagged,
    output logic            check_done
);

    localparam logic [15:0] ADDR_STATUS = 16'h1004;
    localparam logic [15:0] ADDR_TRAIN = 16'h1005;
    localparam logic [15:0] ADDR_SLOT = 16'h1008;

    // slot masks: bit s set when a marker change was first taken by the
    // edge that starts a cycle of slot s
    function automatic logic [2:0] ones(input logic [3:0] bits);
        return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    endfunction

    function automatic logic [2:0] runs(input logic [3:0] bits);
        logic [2:0] count;
        count = '0;
        for (int s = 0; s < 4; s++)
            if (bits[s] && !bits[(s + 3) % 4])
                count = count + 1'b1;
        return count;
    endfunction

    function automatic logic mask_valid(input logic [3:0] bits);
        return bits != '0 && ones(bits) <= 3'd2 && runs(bits) == 3'd1;
    endfunction

    function automatic logic [1:0] latest(input logic [3:0] bits);
        logic [1:0] slot_found;
        slot_found = '0;
        for (int s = 0; s < 4; s++)
            if (bits[s] && !bits[(s + 1) % 4])
                slot_found = 2'(s);
        return slot_found;
    endfunction

    function automatic logic [7:0] nearest(input logic [7:0] previous, input logic [1:0] target);
        case (2'(target - previous[1:0]))
            2'd0: return previous;
            2'd1: return previous + 8'd1;
            2'd2: return previous + 8'd2;
            default: return previous - 8'd1;
        endcase
    endfunction

    typedef enum logic [4:0] {
        IDLE, SETTLE, CHECK, CHECK_END,
        SELECT_RUN, SELECT_LAST, SELECT_ANCHOR, SELECT_NEAR, SELECT_BASE, SELECT_FOLD, SELECT_OWN, SELECT_COMMIT,
        TRAIN_START, TRAIN_SETTLE, TRAIN_MEASURE, TRAIN_SLOT, TRAIN_ALIGN, TRAIN_CHECK, TRAIN_STEP_END,
        DONE
    } state_t;

    state_t state;
    logic [1:0] slot;
    logic tick;
    logic [5:0] words;

    logic [3:0] member;
    logic [3:0] pending;
    logic [3:0] checked;
    logic [3:0] training;
    logic [3:0] step_ok;
    logic [3:0] errors;
    logic trained;
    logic after_check;
    logic interrupted;
    logic [3:0][3:0] mask;
    logic [3:0][3:0] measured;
    logic [3:0][3:0] tries;
    logic [3:0][7:0] own_delay;
    logic [3:0] own_known;
    logic [7:0] delay;
    logic delay_valid;

    assign slot = pattern_count[1:0];
    assign tick = (slot == 2'd3);

    // copy the reset for the state machine and for the choice pipeline
    logic state_rst;
    logic choice_rst;

    reset_copy state_reset (.clk(clk), .rst_in(rst), .rst(state_rst));
    reset_copy choice_reset (.clk(clk), .rst_in(rst), .rst(choice_rst));

    // register the inputs from the front ends here, since their watches and
    // retiming sit next to the banks
    logic [3:0] running;
    logic [3:0][3:0] seen;
    logic [3:0] check_valid;
    logic [3:0] check_ok;

    always_ff @(posedge clk or posedge choice_rst) begin
        if (choice_rst) begin
            running <= '0;
            seen <= '0;
            check_valid <= '0;
            check_ok <= '0;
        end else begin
            running <= clock_running;
            seen <= slot_seen;
            check_valid <= word_checked;
            check_ok <= word_ok;
        end
    end

    // a jump of the pattern count moves every slot, so alignment restarts
    // A toggle seen by the pattern phase loads 3 into the count at the next
    // edge, which is a jump unless the count is 2. The jump flag is
    // registered from that toggle, so the flag enables start at a flop.
    logic count_jump;

    always_ff @(posedge clk or posedge choice_rst) begin
        if (choice_rst)
            count_jump <= 1'b0;
        else
            count_jump <= pattern_toggle_seen && pattern_count != 4'd2;
    end

    // register writes
    logic [3:0] train_request;

    assign train_request = (rb_valid && rb_write && rb_addr == ADDR_TRAIN) ? rb_wdata[3:0] : 4'b0000;

    // evaluate one candidate set per cycle
    logic [3:0] subset;
    logic [3:0] subset_union;
    logic subset_ok;
    logic [5:0] subset_score;
    logic [1:0] subset_latest;
    logic [3:0] best;
    logic [5:0] best_score;
    logic [1:0] best_latest;

    // An aligned word ends on a falling-edge bit, so its bitslip s has s mod
    // 4 of 1 or 3 and the word waits 2 or 0 bit times in the gearing.
    logic [3:0] long_wait;
    logic [3:0] lower_slot;

    for (genvar f = 0; f < 4; f++) begin : gen_wait
        assign long_wait[f] = !slip[f][1];
        assign lower_slot[f] = mask[f][1:0] != '0;
    end

    // Order slots two apart by the front ends that keep their alignment. Each
    // moves by one slot at most between two choices, so its delay unwrapped
    // next to its previous own delay shows which of the two slots is later.
    // Index 0 orders slots 0 and 2, index 1 slots 1 and 3. The own delays of
    // one set lie within 3 of each other, so four bits of them suffice.
    // Two register stages keep this off the candidate path, and the third
    // candidate is the first that can need the votes.
    logic [3:0][3:0] moved_delay;
    logic [1:0] upper_vote;
    logic [1:0] lower_vote;

    always_ff @(posedge clk or posedge choice_rst) begin
        if (choice_rst) begin
            moved_delay <= '0;
            upper_vote <= '0;
            lower_vote <= '0;
        end else begin
            for (int f = 0; f < 4; f++)
                moved_delay[f] <= 4'(nearest(own_delay[f], latest(mask[f]) + 2'd1));

            upper_vote <= '0;
            lower_vote <= '0;
            for (int x = 0; x < 4; x++)
                for (int y = 0; y < 4; y++) begin
                    // Copy the mask out before selecting its bits, because Icarus
                    // cannot select within a variable element of a packed array.
                    logic [3:0] lower_mask;
                    lower_mask = mask[y];
                    if (member[x] && member[y] && ones(lower_mask) == 3'd1 && mask[x] == {lower_mask[1:0], 2'b00}) begin
                        if ($signed(moved_delay[x] - moved_delay[y]) > 4'sd0)
                            upper_vote[lower_mask[1]] <= 1'b1;
                        if ($signed(moved_delay[x] - moved_delay[y]) < 4'sd0)
                            lower_vote[lower_mask[1]] <= 1'b1;
                    end
                end
        end
    end

    // Used slots two apart leave two free slots, and either group can be the
    // later one. Without the votes, take as later the group whose words wait
    // longer in the gearing, compared by the sum of the longest and shortest
    // wait of each group, and refuse the set when the sums are equal.
    logic split;
    logic split_type;
    logic voted;
    logic upper_later;
    logic [3:0] lower_group;
    logic [3:0] upper_group;
    logic [1:0] lower_sum;
    logic [1:0] upper_sum;

    always_comb begin
        subset_union = '0;
        for (int f = 0; f < 4; f++)
            if (subset[f])
                subset_union = subset_union | mask[f];
        split = subset_union == 4'b0101 || subset_union == 4'b1010;

        // count the longest and the shortest wait of each group, in units of two bit times
        lower_group = subset & lower_slot;
        upper_group = subset & ~lower_slot;
        lower_sum = 2'((lower_group & long_wait) != '0) + 2'((lower_group & ~long_wait) == '0);
        upper_sum = 2'((upper_group & long_wait) != '0) + 2'((upper_group & ~long_wait) == '0);

        split_type = subset_union[1];
        voted = upper_vote[split_type] != lower_vote[split_type];
        upper_later = voted ? upper_vote[split_type] : upper_sum > lower_sum;

        // one free slot at least, and a known order
        subset_ok = (subset & ~(aligned & running)) == '0 &&
                    subset_union != '0 && subset_union != '1 &&
                    (!split || voted || lower_sum != upper_sum);
        subset_score = {ones(subset), ones(subset & member)};

        // the latest used slot is the one before the longest free run
        if (!split)
            subset_latest = latest(subset_union);
        else if (upper_later)
            subset_latest = subset_union[0] ? 2'd2 : 2'd3;
        else
            subset_latest = subset_union[0] ? 2'd0 : 2'd1;
    end

    // register each candidate set and compare it with the best a cycle later
    logic [3:0] candidate;
    logic candidate_ok;
    logic [5:0] candidate_score;
    logic [1:0] candidate_latest;

    always_ff @(posedge clk or posedge choice_rst) begin
        if (choice_rst) begin
            candidate <= '0;
            candidate_ok <= 1'b0;
            candidate_score <= '0;
            candidate_latest <= '0;
        end else begin
            candidate <= subset;
            candidate_ok <= state == SELECT_RUN && subset_ok;
            candidate_score <= subset_score;
            candidate_latest <= subset_latest;
        end
    end

    // Unwrap the chosen slot next to the own delay of a front end of the new
    // set that has had one since the reset, retrained or not, because a
    // retrain moves its transition by less than one slot. Only a set made of
    // front ends new since the reset falls back to the previous common delay.
    // The steps are registered one per state to keep each path short.
    logic [1:0] chosen_latest;
    logic [3:0][1:0] distance;
    logic anchor_found;
    logic [1:0] anchor;
    logic [1:0] anchor_target;
    logic [7:0] anchor_delay;
    logic [7:0] near_delay;
    logic [7:0] near_offset;
    logic [7:0] base_delay;
    logic [7:0] next_delay;
    logic folded;
    logic [3:0][7:0] next_own_delay;
    logic [1:0] commit_slot;
    logic commit_later;
    logic commit_due_new;
    logic commit_due_old;
    logic commit_due;

    // Compare both commit candidates with the next slot a cycle ahead. The
    // slot steps by one modulo 4 unless the count jumps, and a jump overrides
    // every register that takes commit_due in the same cycle. next_delay and
    // delay hold from SELECT_FOLD to the commit.
    always_ff @(posedge clk or posedge choice_rst) begin
        if (choice_rst) begin
            commit_due_new <= 1'b0;
            commit_due_old <= 1'b0;
        end else begin
            commit_due_new <= next_delay[1:0] == slot + 2'd1;
            commit_due_old <= delay[1:0] == slot + 2'd1;
        end
    end

    assign commit_due = commit_later ? commit_due_new : commit_due_old;

    always_ff @(posedge clk or posedge choice_rst) begin
        if (choice_rst) begin
            chosen_latest <= '0;
            distance <= '0;
            anchor_found <= 1'b0;
            anchor <= '0;
            anchor_target <= '0;
            anchor_delay <= '0;
            near_delay <= '0;
            near_offset <= '0;
            base_delay <= '0;
            next_delay <= '0;
            folded <= 1'b0;
            next_own_delay <= '0;
            commit_later <= 1'b0;
            commit_slot <= '0;
        end else begin
            case (state)
                SELECT_ANCHOR: begin
                    chosen_latest <= best_latest;
                    for (int f = 0; f < 4; f++)
                        distance[f] <= best_latest - latest(mask[f]);

                    // lowest front end of the new set with a known own delay
                    anchor_found <= (best & own_known) != '0;
                    anchor <= '0;
                    anchor_target <= latest(mask[0]) + 2'd1;
                    anchor_delay <= own_delay[0];
                    for (int f = 3; f >= 0; f--) begin
                        if (best[f] && own_known[f]) begin
                            anchor <= 2'(f);
                            anchor_target <= latest(mask[f]) + 2'd1;
                            anchor_delay <= own_delay[f];
                        end
                    end
                end

                SELECT_NEAR: begin
                    if (anchor_found) begin
                        near_delay <= nearest(anchor_delay, anchor_target);
                        near_offset <= 8'(distance[anchor]);
                    end else begin
                        near_delay <= delay_valid ? nearest(delay, chosen_latest + 2'd1)
                                                  : 8'(chosen_latest + 2'd1);
                        near_offset <= '0;
                    end
                end

                SELECT_BASE: base_delay <= near_delay + near_offset;

                // keep the delay inside the four-bit output
                SELECT_FOLD: begin
                    folded <= $signed(base_delay) > 8'sd7 || $signed(base_delay) < -8'sd8;
                    if ($signed(base_delay) > 8'sd7)
                        next_delay <= base_delay - 8'd4;
                    else if ($signed(base_delay) < -8'sd8)
                        next_delay <= base_delay + 8'd4;
                    else
                        next_delay <= base_delay;
                end

                // commit in the cycle of the later of the old and new slots
                SELECT_OWN: begin
                    for (int f = 0; f < 4; f++)
                        next_own_delay[f] <= next_delay - 8'(distance[f]);
                    commit_later <= $signed(next_delay) > $signed(delay) && best != '0;
                    if ($signed(next_delay) > $signed(delay) && best != '0)
                        commit_slot <= next_delay[1:0];
                    else
                        commit_slot <= delay[1:0];
                end

                default: ;
            endcase
        end
    end

    // results of a window check and of a training step
    logic [3:0] check_fail;
    logic [3:0] step_pass;
    logic [3:0] step_give_up;
    logic [3:0] training_next;

    always_comb begin
        for (int f = 0; f < 4; f++) begin
            check_fail[f] = checked[f] && (errors[f] || !mask_valid(measured[f]));
            step_pass[f] = training[f] && step_ok[f] && !errors[f];
            step_give_up[f] = training[f] && !step_pass[f] && tries[f] == 4'd11;
        end
        training_next = training & ~step_pass & ~step_give_up;
    end


    always_ff @(posedge clk or posedge state_rst) begin
        if (state_rst) begin
            state <= IDLE;
            words <= '0;
            slip <= '0;
            own_slot <= '0;
            aligned <= '0;
            flagged <= '1;
            pending <= '1;
            member <= '0;
            checked <= '0;
            training <= '0;
            step_ok <= '0;
            errors <= '0;
            trained <= 1'b0;
            after_check <= 1'b0;
            interrupted <= 1'b0;
            mask <= '0;
            measured <= '0;
            tries <= '0;
            own_delay <= '0;
            own_known <= '0;
            delay <= '0;
            delay_valid <= 1'b0;
            subset <= '0;
            best <= '0;
            best_score <= '0;
            best_latest <= '0;
            check_done <= 1'b0;
        end else begin
            check_done <= 1'b0;

            if (tick)
                words <= words + 1'b1;

            case (state)
                IDLE: begin
                    if (pattern_on) begin
                        state <= SETTLE;
                        words <= '0;
                    end
                end

                // wait for the front ends to send the ramp
                SETTLE: begin
                    if (!pattern_on) begin
                        flagged <= flagged | aligned;
                        check_done <= 1'b1;
                        state <= IDLE;
                    end else if (tick && words == 6'(SETTLE_WORDS - 1)) begin
                        state <= CHECK;
                        words <= '0;
                        checked <= aligned & running;
                        errors <= '0;
                        measured <= '0;
                    end
                end

                // check every aligned front end and measure its transitions
                CHECK: begin
                    for (int f = 0; f < 4; f++) begin
                        measured[f] <= measured[f] | seen[f];
                        if (check_valid[f] && !check_ok[f])
                            errors[f] <= 1'b1;
                    end
                    if (!pattern_on) begin
                        flagged <= flagged | aligned;
                        check_done <= 1'b1;
                        state <= IDLE;
                    end else if (tick && words == 6'(CHECK_WORDS - 1)) begin
                        state <= CHECK_END;
                    end
                end

                CHECK_END: begin
                    for (int f = 0; f < 4; f++) begin
                        if (check_fail[f]) begin
                            aligned[f] <= 1'b0;
                            member[f] <= 1'b0;
                            pending[f] <= 1'b1;
                        end else if (checked[f]) begin
                            mask[f] <= measured[f];
                        end
                    end
                    after_check <= 1'b1;
                    subset <= 4'd1;
                    best <= '0;
                    best_score <= '0;
                    state <= SELECT_RUN;
                end

                // keep the largest set whose transitions leave a free slot
                SELECT_RUN, SELECT_LAST: begin
                    if (candidate_ok && candidate_score > best_score) begin
                        best <= candidate;
                        best_score <= candidate_score;
                        best_latest <= candidate_latest;
                    end
                    subset <= subset + 1'b1;
                    if (state == SELECT_LAST)
                        state <= SELECT_ANCHOR;
                    else if (subset == 4'd15)
                        state <= SELECT_LAST;
                end

                SELECT_ANCHOR: state <= SELECT_NEAR;
                SELECT_NEAR: state <= SELECT_BASE;
                SELECT_BASE: state <= SELECT_FOLD;
                SELECT_FOLD: state <= SELECT_OWN;
                SELECT_OWN: state <= SELECT_COMMIT;

                // Switching in the cycle of the later slot makes the gap to the
                // next strobe 4 plus the change, so no sample period gets two
                // strobes and none is skipped.
                SELECT_COMMIT: begin
                    if (slot == commit_slot) begin
                        if (best != '0) begin
                            delay <= next_delay;
                            delay_valid <= 1'b1;
                        end
                        for (int f = 0; f < 4; f++) begin
                            if (best[f]) begin
                                own_delay[f] <= next_own_delay[f];
                                own_slot[f] <= 2'(next_own_delay[f]);
                            end
                        end
                        check_done <= after_check;
                        interrupted <= 1'b0;
                    end

                    // The flags and the state take the early compare, which
                    // keeps the pattern count off their enables.
                    if (commit_due) begin
                        // A fold moves the new set by a whole sample, so the
                        // own delays kept outside it no longer match.
                        if (best != '0)
                            own_known <= folded ? best : (own_known | best);
                        member <= best;
                        flagged <= ~best;

                        // after an interrupted interval, a new one starts from IDLE
                        if (interrupted || !pattern_on)
                            state <= IDLE;
                        else if (after_check && (pending & running) != '0)
                            state <= TRAIN_START;
                        else
                            state <= DONE;
                    end
                end

                TRAIN_START: begin
                    training <= pending & running;
                    for (int f = 0; f < 4; f++) begin
                        if (pending[f] && running[f]) begin
                            aligned[f] <= 1'b0;
                            member[f] <= 1'b0;
                            flagged[f] <= 1'b1;
                        end
                    end
                    trained <= 1'b0;
                    words <= '0;
                    state <= TRAIN_SETTLE;
                end

                // let a new slip reach the gearing
                TRAIN_SETTLE: begin
                    if (tick && words == 6'(TRAIN_SETTLE_WORDS - 1)) begin
                        state <= TRAIN_MEASURE;
                        words <= '0;
                        measured <= '0;
                    end
                end

                TRAIN_MEASURE: begin
                    for (int f = 0; f < 4; f++)
                        measured[f] <= measured[f] | seen[f];
                    if (tick && words == 6'(MEASURE_WORDS - 1))
                        state <= TRAIN_SLOT;
                end

                // sample each front end one slot after its latest transition
                TRAIN_SLOT: begin
                    for (int f = 0; f < 4; f++) begin
                        if (training[f]) begin
                            step_ok[f] <= mask_valid(measured[f]);
                            mask[f] <= measured[f];
                            own_slot[f] <= latest(measured[f]) + 2'd1;
                        end
                    end
                    words <= '0;
                    state <= TRAIN_ALIGN;
                end

                TRAIN_ALIGN: begin
                    if (tick && words == 6'd1) begin
                        state <= TRAIN_CHECK;
                        words <= '0;
                        errors <= '0;
                    end
                end

                TRAIN_CHECK: begin
                    for (int f = 0; f < 4; f++)
                        if (check_valid[f] && !check_ok[f])
                            errors[f] <= 1'b1;
                    if (tick && words == 6'(TRAIN_CHECK_WORDS - 1))
                        state <= TRAIN_STEP_END;
                end

                // keep a passing slip, else try the next one, twelve at most
                TRAIN_STEP_END: begin
                    for (int f = 0; f < 4; f++) begin
                        if (step_pass[f]) begin
                            aligned[f] <= 1'b1;
                            pending[f] <= 1'b0;
                            tries[f] <= '0;
                        end else if (training[f]) begin
                            slip[f] <= (slip[f] == 4'd11) ? 4'd0 : slip[f] + 4'd1;
                            tries[f] <= step_give_up[f] ? 4'd0 : tries[f] + 4'd1;
                        end
                    end
                    training <= training_next;
                    if (step_pass != '0)
                        trained <= 1'b1;

                    if (training_next != '0) begin
                        state <= TRAIN_SETTLE;
                        words <= '0;
                    end else if (trained || step_pass != '0) begin
                        after_check <= 1'b0;
                        subset <= 4'd1;
                        best <= '0;
                        best_score <= '0;
                        state <= SELECT_RUN;
                    end else begin
                        state <= DONE;
                    end
                end

                DONE: begin
                    if (!pattern_on)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase

            // An interrupted training step is repeated in the next interval.
            // Front ends that passed earlier in this one still get a slot.
            if (!pattern_on && (state == TRAIN_SETTLE || state == TRAIN_MEASURE ||
                                state == TRAIN_ALIGN || state == TRAIN_CHECK)) begin
                training <= '0;
                if (trained) begin
                    interrupted <= 1'b1;
                    after_check <= 1'b0;
                    subset <= 4'd1;
                    best <= '0;
                    best_score <= '0;
                    state <= SELECT_RUN;
                end else begin
                    state <= IDLE;
                end
            end

            // retrain on request
            for (int f = 0; f < 4; f++) begin
                if (train_request[f]) begin
                    pending[f] <= 1'b1;
                    if (!training[f])
                        tries[f] <= '0;
                end
            end

            // a stopped bit clock drops the front end at once
            for (int f = 0; f < 4; f++) begin
                if (!running[f]) begin
                    aligned[f] <= 1'b0;
                    member[f] <= 1'b0;
                    flagged[f] <= 1'b1;
                    pending[f] <= 1'b1;
                    training[f] <= 1'b0;
                end
            end

            if (count_jump) begin
                aligned <= '0;
                member <= '0;
                own_known <= '0;
                flagged <= '1;
                pending <= '1;
                training <= '0;
                state <= IDLE;
            end
        end
    end

    // check the early jump flag and commit compare in simulation
`ifndef SYNTHESIS
    logic [3:0] count_expected;
    logic       count_started;

    always @(posedge clk or posedge choice_rst) begin
        if (choice_rst) begin
            count_expected <= 4'd1;
            count_started <= 1'b0;
        end else begin
            count_expected <= (pattern_count == 4'd11) ? 4'd0 : pattern_count + 4'd1;
            count_started <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!choice_rst && count_jump !== (count_started && pattern_count != count_expected))
            $error("%m: count_jump_matches failed, count_jump %b at pattern count %0d, expected %0d",
                   count_jump, pattern_count, count_expected);
        if (!choice_rst && state == SELECT_COMMIT && !count_jump && commit_due !== (slot == commit_slot))
            $error("%m: commit_due_matches failed, commit_due %b at slot %0d, commit slot %0d",
                   commit_due, slot, commit_slot);
    end
`endif

    assign sample_strobe = (slot == delay[1:0]);
    assign slot_delay = delay[3:0];

    // register reads
    always_ff @(posedge clk or posedge choice_rst) begin
        if (choice_rst) begin
            rb_rdata <= '0;
        end else if (rb_valid) begin
            rb_rdata <= '0;
            if (rb_addr == ADDR_STATUS)
                rb_rdata <= {16'd0, pending, running, flagged, aligned};
            for (int f = 0; f < 4; f++)
                if (rb_addr == ADDR_SLOT + 16'(f))
                    rb_rdata <= {16'd0, own_delay[f], 4'd0, slip[f]};
        end
    end

endmodule
