// Capture slot cases

  // settings of these cases, 1 if the case is one of them
  function automatic bit configure_capture_case();
    case (case_name)
      "slot_rule": begin
        phase_start = '{1500.0, 4000.0, 7000.0, 9500.0};
        drift_rate = '{0.0, 0.0, 0.0, 0.0};
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 2500.0;
        return 1'b1;
      end
      "slot_limit": begin
        phase_start = '{18200.0, 20700.0, 23700.0, 26200.0};
        drift_rate = '{0.0, 0.0, 0.0, 0.0};
        run_bits = 2'b11;
        time_limit_us = 2500.0;
        return 1'b1;
      end
      "slot_anchor": begin
        // This phase puts the first delay at 3 or below, so that a wrong step
        // of two is not folded back by the four-bit port.
        phase_start = '{24222.0, 24222.0, 24222.0, 24222.0};
        drift_rate = '{0.0, 0.0, 0.0, 0.0};
        variant_mask = 4'b1110;
        run_bits = 2'b11;
        disruptive = 1;
        time_limit_us = 6000.0;
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

`ifndef TB_NETLIST

  // every front end in use aligned and unflagged
  task automatic expect_all_imaging(string when);
    logic [31:0] value;
    logic [15:0] status;
    read_register(FE_STATUS_ADDRESS, value, status);
    check("case", status == 0 && value[3:0] == budget_mask && value[7:4] == 4'h0,
          $sformatf("%s: FE_STATUS 0x%h, front ends %b aligned and none flagged", when, value, budget_mask));
    show_slots();
  endtask

  // count the windows since a given event that were filled with a flag set
  function automatic int flagged_windows(int first);
    int count;
    count = 0;
    for (int i = first; i < fired.size(); i++)
      if (fired[i].state == FILLED && fired[i].flags != 4'h0)
        count++;
    return count;
  endfunction

  task automatic run_slot_rule();
    int first, shift_ps;

    // This delay restarts the dividers of front ends 2 and 3 with two more
    // bit times of gearing than 0 and 1, so their transitions land two slots
    // after the others and the used slots are not one run.
    shift_ps = 111111;
    void'($value$plusargs("reset_shift_ps=%d", shift_ps));
    bring_up();
    wait_frames(1);
    expect_all_imaging("before the reset");

    // reset the slot choice inside a window, so every front end trains again
    wait_next_fire(50.0);
    #(real'(shift_ps) * 1ps);
    soft_reset(5'b00001, "the conditioning domain in a window");
    new_sample_labels("a conditioning reset");

    // skip the frame in which the front ends train again
    wait_frames(1);
    expect_all_imaging("after the reset");
    first = fired.size();
    wait_frames(1);
    check("case", flagged_windows(first) == 0 && fired.size() > first,
          $sformatf("%0d of %0d windows after the retraining filled with a front end flagged",
                    flagged_windows(first), fired.size() - first));
  endtask

  // common slot delay, read from the capture array
  function automatic int common_delay();
    return int'($signed(dut.receive_frontend.slot_delay));
  endfunction

  // Move all four front ends later in steps of 5 ns, retraining them after
  // each, until the slot delay is two slots above its first choice. That is
  // the largest excursion that the capture budget allows between two
  // conditioning resets.
  task automatic run_slot_limit();
    int first_delay, steps;
    real shift;
    bring_up();
    wait_frames(1);
    first_delay = common_delay();
    show_slots();

    shift = 0.0;
    steps = 0;
    while (common_delay() < first_delay + 2 && steps < 4) begin
      wait_next_fire(110.0);
      steps++;
      shift += 5000.0;
      fe0.set_phase(phase_start[0] + shift);
      fe1.set_phase(phase_start[1] + shift);
      fe2.set_phase(phase_start[2] + shift);
      fe3.set_phase(phase_start[3] + shift);
      disturbed = 4'hf;
      write_register(FE_TRAIN_ADDRESS, 32'hf);
      wait_next_fire(0.0);
      note("tb", 0, $sformatf("slot delay %0d after %0d steps of 5 ns", common_delay(), steps));
    end
    check("case", common_delay() == first_delay + 2 && first_delay == 3,
          $sformatf("slot delay moved from %0d to %0d after a shift of %0.1f ns, 3 to 5 expected",
                    first_delay, common_delay(), shift / 1000.0));

    // the offset check of every window keeps the labelling
    wait_frames(1);
    expect_all_imaging("at the largest slot delay");
  endtask

  // own delay of one front end from FE_SLOT
  task automatic own_delay(input int f, output int delay);
    logic [31:0] value;
    logic [15:0] status;
    read_register(FE_SLOT_ADDRESS + 16'(f), value, status);
    delay = int'($signed(value[15:8]));
  endtask

  // Spread the front ends over three slots with front end 0 earliest and 3
  // latest, then stop 1 to 3 and reset the capture units. Front end 0 comes
  // back alone and retrained, two slots below the previous common delay, so
  // no front end stays in the set and the step of exactly two must go down.
  task automatic run_slot_anchor();
    int delays [4], target [4], steps, base, first_common, last_common, own_after;
    real shift [4];
    logic [3:0] retrain;
    logic [31:0] value;
    logic [15:0] status;
    bring_up();
    wait_frames(1);
    show_slots();

    // move front ends 1 to 3 in steps of 2.5 ns, retraining only them, until
    // their own delays are 1, 0 and 2 above that of front end 0
    shift = '{0.0, 0.0, 0.0, 0.0};
    for (steps = 0; steps < 16; steps++) begin
      for (int f = 0; f < 4; f++)
        own_delay(f, delays[f]);
      base = delays[0];
      target = '{base, base + 1, base, delays[1] == base + 1 ? base + 2 : base + 1};
      retrain = '0;
      for (int f = 1; f < 4; f++)
        if (delays[f] != target[f]) begin
          shift[f] += delays[f] < target[f] ? 2500.0 : -2500.0;
          retrain[f] = 1'b1;
        end
      if (retrain == '0)
        break;
      wait_next_fire(110.0);
      fe1.set_phase(phase_start[1] + shift[1]);
      fe2.set_phase(phase_start[2] + shift[2]);
      fe3.set_phase(phase_start[3] + shift[3]);
      disturbed |= retrain;
      write_register(FE_TRAIN_ADDRESS, 32'(retrain));
      wait_next_fire(0.0);
      show_slots();
    end
    first_common = common_delay();
    check("case", retrain == '0 && first_common == base + 2,
          $sformatf("front ends spread over three slots after %0d steps, own delays %0d %0d %0d %0d, common delay %0d",
                    steps, delays[0], delays[1], delays[2], delays[3], first_common));

    // leave front end 0 alone, retrained after a capture reset
    wait_next_fire(110.0);
    fe1.stop_clock();
    fe2.stop_clock();
    fe3.stop_clock();
    budget_mask = 4'b0001;
    disturbed = 4'hf;
    soft_reset(5'b10000, "the capture units with three bit clocks stopped");
    wait_next_fire(0.0);
    show_slots();

    // front end 0 moves by one slot at most across its retrain
    last_common = common_delay();
    own_delay(0, own_after);
    read_register(FE_STATUS_ADDRESS, value, status);
    check("case", status == 0 && value[0] && !value[4] && last_common == own_after && own_after >= base - 1 && own_after <= base + 1,
          $sformatf("common delay %0d to %0d with front end 0 alone, its own delay %0d to %0d, FE_STATUS 0x%h",
                    first_common, last_common, base, own_after, value));

    // the offset check of every window keeps the labelling
    wait_frames(1);
  endtask

`endif

  task automatic run_capture_case(output bit handled);
    handled = 1'b1;
`ifndef TB_NETLIST
    case (case_name)
      "slot_rule": run_slot_rule();
      "slot_limit": run_slot_limit();
      "slot_anchor": run_slot_anchor();
      default: handled = 1'b0;
    endcase
`else
    handled = 1'b0;
`endif
  endtask
