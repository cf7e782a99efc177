# Capture slot rule, slot-delay range and capture timing

## Slot rule

The top-level case `slot_rule` brings the reduced configuration up with
front-end phases 1.5, 4.0, 7.0 and 9.5 ns and no drift, resets the
conditioning domain 50.111 us after a fire, and then images. After the
retraining no front end may stay flagged, and the next frame must compare
bit for bit, which needs one sample index on all 32 channels. The extra
111.1 ns before the reset matter because the divider phase that each capture
unit restarts in depends on where the reset falls against the bit clocks.
Twelve other offsets (0 to 29.2 ns in steps of 4.17 ns, 33.3, 55.6, 77.8
and 222.2 ns) all gave bitslips 5, 5, 7 and 7 with every front end in one
slot, and the case then passed on the old rule too.

Run on the old rule (capture RTL of commit 099ac16), with

```
make sim CASE=slot_rule BUILD=build/h5 SIM_JOBS=4
```

it failed:

```
[  2476902.764 ns] check: FAIL case: 0 of 1 frame packets compared within 1500 us, FE_STATUS 0x00000fcf
[  2477172.731 ns] check: FAIL case: after the reset: FE_STATUS 0x00000fcf, front ends 1111 aligned and none flagged
[  2478372.582 ns] tb: FE_SLOT: fe0 slip 3 delay 3; fe1 slip 3 delay 3; fe2 slip 1 delay 0; fe3 slip 1 delay 0; common delay 3
[  2500000.000 ns] check: FAIL case: time limit of 2500 us reached
[  2500000.000 ns] summary: case slot_rule, 89 checks passed, 3 checks failed, 0 errors reported
```

Front ends 0 and 1 came back with bitslip 3, which leaves no wait in the
gearing, and used slot 2. Front ends 2 and 3 came back with bitslip 1, two
bit times of wait, and used slot 0. The old rule asked the free slots 1 and
3 to form one run, refused the full set and kept front ends 0 and 1, so 2
and 3 stayed flagged in every later event.

The masks alone cannot order two groups two slots apart. The first fix took
the order from the gearing alone: the group whose words wait longer in the
gearing is the later one. `slot_rule` then passed, but `front_end_skew_late`
failed:

```
[   754551.666 ns] check: FAIL event offset: event 0 frame 1: T(0) - F = 12 cycles (12 expected), offset -1 samples (0), window spans 3072 samples
[   754551.666 ns] check: FAIL slot margin: event 0 frame 1: words taken 10.782 ns or more after their marker, marker 12.551 to 51.439 ns after the last bit
```

There front end 3 is 16.5 ns after front end 2 at the pins but has the
shorter gearing wait (bitslip 11 against 5), so its markers are only about
11 ns later. It was aligned next to the others at training, then drifted two
slots after them. The old rule refused that set and flagged front end 3. The
gearing rule took it as two slots early, so it carried the previous sample
without a flag. The masks and waits are the same as in `slot_rule` with the
groups swapped, so no rule on masks and gearing alone can pass both.

The final rule first asks the front ends of the previous set that were not
retrained. Each moves by less than one slot between choices, so its new slot
unwrapped next to its previous own delay orders the two slots. Only when no
such pair exists, as after a conditioning reset, does the gearing decide.
The candidate sets are registered once before the comparison with the best
set, so the choice takes one cycle more (23 to 26 cycles). The rule is
stated in `doc/capture.rst` (Retiming and the common slot).

With the final rule `slot_rule` passes (75 checks). After the reset front
ends 0 and 1 are at own delay -1 and 2 and 3 at 1, the common delay is 1,
and both windows of the next frame are filled with no front end flagged:

```
[  1447936.156 ns] tb: FE_SLOT: fe0 slip 3 delay -1; fe1 slip 3 delay -1; fe2 slip 1 delay 1; fe3 slip 1 delay 1; common delay 1
[  1787936.156 ns] check: pass case: 0 of 2 windows after the retraining filled with a front end flagged
```

The capture and reset cases below were run on one binary of the final RTL
with `make -k -j10 BUILD=build/h5 sim-case-CASE ...` (the
binary was rebuilt by that call with the default `-j 15`, not `-j 4`), and
the capture unit bench with `make unit-capture BUILD=build/h5`.

| Case | Old rule | Gearing only | Final rule |
| --- | --- | --- | --- |
| `slot_rule` | 89 passed, 3 failed | 75 passed, 0 failed | 75 passed, 0 failed |
| `slot_limit` | not run | 79 passed, 0 failed | 79 passed, 0 failed |
| `front_end_skew` | not run | 74 passed, 0 failed | 74 passed, 0 failed |
| `front_end_skew_outside` | not run | 40 passed, 0 failed | 40 passed, 0 failed |
| `front_end_skew_late` | not run | 29 passed, 2 failed | 31 passed, 0 failed |
| `slot_wrap` | not run | 78 passed, 0 failed | 78 passed, 0 failed |
| `slot_margin` | not run | not run | 38 passed, 0 failed |
| `stopped_bit_clock` | not run | not run | 68 passed, 0 failed |
| `resets_conditioning` | not run | not run | 59 passed, 0 failed |
| `resets_capture` | not run | not run | 58 passed, 0 failed |
| capture unit bench | not run | not run | 62 passed, 0 failed |

With the final rule `front_end_skew_late` compares its first frame with all
four front ends. The choice at 754.6 us, where the gearing-only rule took
the wrong order, now takes front end 3 as later through the votes of the
front ends that stayed aligned.

## Slot-delay range

The range is derived in `doc/capture.rst` (Range of the slot delay). The
bit clocks are locked to the reference, so a transition only moves inside
the 14.56 ns spread window of the budget, and retrains only pick one of the
same two divider phases again. From a first choice of 0 to 3 the delay
therefore stays in -2 to 5, which the 4-bit port holds. No width changed.

The case `slot_limit` starts the front ends at 18.2, 20.7, 23.7 and 26.2 ns,
where the first choice is 3, then moves all four later by 5 ns at a time
with a retrain of all four after each step:

```
[   926443.333 ns] tb: slot delay 3 after 1 steps of 5 ns
[  1270443.333 ns] tb: slot delay 4 after 2 steps of 5 ns
[  1614443.333 ns] tb: slot delay 5 after 3 steps of 5 ns
[  1614443.333 ns] check: pass case: slot delay moved from 3 to 5 after a shift of 15.0 ns, 3 to 5 expected
```

Every window kept its fire-to-sample offset and the frame at delay 5
compared. To see the case fail, a copy of `capture_control` that folds any
delay above 4 (instead of 7) was built from the gearing-only version into
`build/h5/mutant`. The fold took the delay from 4 to 1 and the offset check
failed in every later window (93 passed, 4 failed):

```
[  1614443.333 ns] tb: slot delay 1 after 3 steps of 5 ns
[  1614560.000 ns] check: FAIL event offset: event 1 frame 3: T(0) - F = 13 cycles (13 expected), offset -1 samples (0), window spans 3072 samples
```

## Timing of the capture clock logic

`capture_unit` cannot be placed out of context, because nextpnr requires the
IDDRX2F `D` inputs on top-level pads:

```
ERROR: IDDRX2F 'g_lane[7].deserializer' D input must be connected only to a top level input
```

The bitslip, realignment and word registers were therefore moved unchanged
into `capture_gearing`, which holds all the fabric logic of the capture
clock except the free-running beat divider. It was run at 120 MHz, a third
above the 90 MHz capture clock, and `capture_control`, which the new rule
changed, at 160 MHz, a third above the 120 MHz conditioning clock.

```
BUILD=build/h5 flow/ooc_unit.sh capture_gearing 120 "1 2 3 4"
BUILD=build/h5 flow/ooc_unit.sh capture_control 160 "1 2 3 4"
```

| Module | Rule | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| capture_gearing | | 87 | 0 | 203 | 381.68 | 382.26 | 375.80 | 383.00 |
| capture_control | old | 626 | 62 | 316 | 175.01 | 160.59 | 165.21 | 159.57 |
| capture_control | new, first version | 705 | 62 | 314 | 130.41 | 137.63 | 126.71 | 130.43 |
| capture_control | new, candidate registered | 694 | 62 | 328 | 140.08 | 148.10 | 150.88 | 149.50 |
| capture_control | new, one-bit waits | 661 | 62 | 328 | 171.53 | 172.21 | 176.90 | 169.75 |
| capture_control | final, votes in one stage | 817 | 158 | 332 | 118.40 | 122.49 | 123.02 | 117.34 |
| capture_control | final, votes in two stages | 859 | 62 | 348 | 173.70 | 167.00 | 170.79 | 172.06 |

Fmax is in MHz. The first version of the rule computed the group waits as
two-bit minimum and maximum over each candidate set in the same cycle as
the comparison, and its worst path ran from `subset` to `candidate_latest`
through about ten LUTs. Registering the candidate and reducing each wait to
one bit (an aligned word waits 0 or 2 bit times) brought every seed above
the old figures. The votes first computed the unwrapped delays and their
differences in eight bits in front of one register. In two register stages
and four bits they leave the worst path (seed 2, 5.99 ns with 1.65 ns of
logic and 4.33 ns of routing) in the control state, as before the change. The
old `capture_control` was run from a copy of the tree with the capture
files of commit 099ac16. nextpnr in out-of-context mode reports no hold
figures, and hold was not checked.

The capture RTL has no synchronous reset on a datapath register. The word,
group and history registers of the gearing use the asynchronous reset of the
capture domain, and `held_word` keeps its synchronous clear because that
clear is the zeroing of a flagged front end.

## Not run or not checked

- The rest of the CI list was not run with the new rule.
- Hold was not checked, and `capture_unit` as a whole was not placed out of
  context.
- A front end more than 25 ns late is not caught by any check of the array
  (`doc/capture.rst`, Late front ends). No case covers it.
- The gearing rule alone, used after a reset, takes a front end whose
  transitions lie 13.9 to 16.7 ns after the others, apart from the gearing,
  as two slots early when its wait is the shorter one. No case covers it.
- The capture unit bench does not reach the split slots, so the new rule is
  covered only by the top-level cases.
- `front_end_skew_late` ends after its first frame, so only one choice
  through the votes was seen.

At the end, `make unit BUILD=build/h5 SIM_JOBS=4 UNIT_JOBS=3` passed all six
unit benches (6 passed, 0 failed, capture 62 checks) and
`make lint BUILD=build/h5` was clean.
