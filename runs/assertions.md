# Assertions of the path fixes

The path fixes merged in `4dfbf6f` (bridge stream and transmit register),
`621098b` (memory clock), `9d5406e` (transmit), `38afc3c` (frontend),
`f407393` (FIFO flags and memory decisions) and `ec71b3d` (register master
and frame guard) register decisions a cycle ahead and check each one in
simulation against the term it replaces. They add 21 run-time assertions,
each an `$error` whose message starts with its label, and three
elaboration checks on the parameters of `transmit.sv`. Before this run only
`head_flags_match` and `prefetch_pop_matches` had been seen to fail, in the
memory unit bench.

## Method

Every fault was planted in one scratch copy of the tree with the RTL of
`555f7cc`, outside the repository, each behind a plusarg of its own
(`+fault_<label>`, or a name of its own for a second fault of one label),
so two testbench builds served all 22 faults. Without a plusarg the planted
tree passed `reduced` with 56 checks and no error, as the clean tree does.
Each fault was run with
`make sim CASE=<case> SIM_ARGS=+fault_<label> SIM_JOBS=2`, and the run was
stopped once the label appeared in the log. A fault is a change of the
registered term or of its inputs, never of the assertion. The elaboration
checks were run with `verilator --lint-only -Wall` on `transmit.sv` with
one parameter changed, since a build of the testbench cannot take a
parameter from the command line.

## Results

| File | Label | Planted fault | Case | Fired |
| --- | --- | --- | --- | --- |
| `rtl/bridge/cine_stream.sv` | `cine_buffer_room` | `room` ignores `buffer_valid[1]` | `cine_host_stall` | yes, 967.0 us |
| `rtl/memory/cine_reader.sv` | `read_burst_matches` | data burst address one higher | `cine_freeze_read` | yes, 1,377.6 us |
| `rtl/memory/cine_writer.sv` | `check_held_matches` | `check_held` loaded without `frozen` | `cine_freeze_read` | yes, 962.0 us |
| `rtl/memory/cine_writer.sv` | `write_burst_settled` | data burst address one higher | `cine_wrap` | yes, 576.7 us |
| `rtl/memory/cine_writer.sv` | `next_slot_settled` | `next_slot` two slots ahead | `cine_wrap` | yes, 2.2 us |
| `rtl/memory/memory.sv` | `cine_start_settled` | reader start without the record check | `cine_freeze_read` | yes, 1,003.6 us |
| `rtl/memory/output_reader.sv` | `last_burst_matches` | last burst flagged one read early | `reduced` | yes, 724.0 us |
| `rtl/transmit/transmit.sv` | `bus_held` | `regbus_cdc` inverts `rb_wdata` in the cycle after `rb_valid` | `registers` | yes, 206.8 us |
| `rtl/transmit/transmit.sv` | `pattern_prediction` | `at_12` loaded at pattern count 10 | `reduced` | yes, 2.4 us |
| `rtl/transmit/transmit.sv` | `event_period_kept` | period reloaded with half its value | `reduced`, then `full` | no in `reduced`, yes in `full` at 1,435.3 us |
| `rtl/conditioning/frontend.sv` | `take_matches` | fill `take` at count 1 | `reduced` | yes, 413.2 us |
| `rtl/conditioning/frontend.sv` | `check_expired_matches` | expiry one count early | `reduced`, `stopped_bit_clock`, `front_end_skew_outside` | no |
| `rtl/conditioning/frontend.sv` | `check_expired_matches` | `check_expired` loaded with 1 at the window end | `reduced` | yes, 515.7 us |
| `rtl/conditioning/frontend.sv` | `handover_send_matches` | later synchronizer stage of the engine reset | `resets_engine`, `separate_resets`, `cine_reset_engine`, `safety_lock` | no |
| `rtl/conditioning/frontend.sv` | `handover_send_matches` | engine reset left out of the send | `resets_engine`, `separate_resets`, `cine_reset_engine`, then `safety_lock` | yes in `safety_lock` at 978.7 us |
| `rtl/conditioning/frontend.sv` | `hold_load_matches` | fill load at count 1 | `reduced` | yes, 413.2 us |
| `rtl/conditioning/frontend.sv` | `take_copy_matches` | `take_copy` dropped in the fill state | `reduced` | yes, 413.2 us |
| `rtl/memory/accumulator.sv` | `prefetch_pop_matches` | `in_event` kept after the last pixel | `reduced` | yes, 575.4 us |
| `rtl/memory/sdram_controller.sv` | `timer_flags_match` | `cmd_ready` one count early | `reduced` | yes, 202.4 us |
| `rtl/memory/sdram_controller.sv` | `head_flags_match` | `head_pre_ready` one count early | `reduced` | yes, 571.2 us |
| `rtl/bridge/register_master.sv` | `head_steady` | request taken without `head_steady` | `registers` | yes, 203.4 us |
| `rtl/output/frame_guard.sv` | `frame_buffer_room` | `room` ignores `buffer_valid[1]` | `host_stall` | yes, 721.8 us |
| `rtl/transmit/transmit.sv` | `wait_too_long` | `CHECK_CYCLES` of 65,536 | lint | yes |
| `rtl/transmit/transmit.sv` | `claim_timeout_out_of_range` | `CLAIM_TIMEOUT` of 4,100 | lint | yes |
| `rtl/transmit/transmit.sv` | `register_block[4].outside_block` | `ADDR_EVENT_COUNT` moved to `16'h2008` | lint | yes |

A few of the lines the runs ended on:

```
%Error: sdram_controller.sv:218: ... timer_flags_match failed, cmd_ready 1 against cmd_wait 1
%Error: frontend.sv:370: ... take_matches failed, registered take 1 against 0 from the window state
%Error: register_master.sv:148: ... head_steady failed, a request was taken from a head that changed since its decode
%Warning-USERERROR: transmit.sv:109:13: the control registers must share one block of eight addresses
```

## Faults the cases did not reach

Every one of the 21 assertions and the three elaboration checks failed on
at least one planted fault. Three faults needed a second fault or a case
outside the first choice, and two were reached by no case tried.

`event_period_kept` cannot fire in the CI cases. They all set
`EVENT_PERIOD` to 16, so events are paced by the engine and the buffers,
and a period fault leaves the spacing of the fires unchanged. Only `full`
and `full_cine` keep the 333,328-cycle period, and `full` caught the fault
at its first fire (`166672 cycles between fires, EVENT_PERIOD 333328`)
after 3 minutes of wall time. It was stopped there and not run to its end.

The check expiry that `check_expired_matches` guards is reached by no case
tried. The check expires 16,384 conditioning cycles after a window, and in
every case the check result or the next window arrives first, so an
expiry one count early goes unseen. A wrong load at the window end was
caught.

`handover_send_matches` compares the registered send with the synchronized
engine reset one cycle later. Reading the later synchronizer stage differs
only when a handover meets an edge of the engine reset, which none of four
reset cases produced. Leaving the reset out was caught only by
`safety_lock`, the one case whose handover meets the engine in reset.

The three elaboration checks stop `make lint` and synthesis. The testbench
is built with `-Wno-fatal`, under which the same `$error` is only a
warning, so `make sim` does not stop on them.

The full CI list was not run on the planted tree, and no fault was run
in the unit benches. Faults were stopped at the first message of their
assertion, so the checks of the case that would have failed later were
not recorded.

## Assertions of the out-of-context fixes

The out-of-context fixes merged in `ebfe985`, `a3b7f5a` and `e12cf60` add
nine assertions of the same kind. Each was seen to fail on one fault planted in a scratch copy of
the tree, outside the repository, without a plusarg, one copy per fault.

| File | Label | Planted fault | Case | Fired |
| --- | --- | --- | --- | --- |
| `rtl/engine/engine_control.sv` | `credit_flags_match` | `can_row` inverted | `reduced` | yes, 16,850 errors |
| `rtl/engine/engine_control.sv` | `row_flags_match` | `group_at_end` compared with `event_groups` instead of `event_groups - 1` | `reduced` | yes, 512 errors |
| `rtl/engine/engine_control.sv` | `size_load_match` | `size_last_row` set to `IMG_ROWS` instead of `IMG_ROWS - 1` | `reduced` | yes, 4,316 errors |
| `rtl/common/async_fifo.sv` | `taken_word_matches` | a wrong word taken by the cine FIFO output register | `cine_reset_engine` | yes, 38,222 errors |
| `rtl/conditioning/frontend.sv` | `write_before_check` | window drain cut from 16 to 12 cycles | conditioning unit bench | yes, 4 errors (none at 13 cycles) |
| `rtl/transmit/transmit.sv` | `launch_exact` | launch register set at pattern count 9 | `reduced`, transmit unit bench | yes in both |
| `rtl/memory/cine_writer.sv` | `burst_flag_matches` | header burst flag set one burst early (`a3b7f5a`) | `cine_wrap` | yes, 758.7 us |
| `rtl/capture/capture_control.sv` | `commit_due_matches` | new-slot compare made with the slot two ahead (`bb23e33`) | `reduced` | yes, 390.4 us, 1 error |
| `rtl/capture/capture_control.sv` | `count_jump_matches` | jump flag set on every toggle, also at count 2 (`e12cf60`) | `reduced` | yes, 2.4 us, 14,977 errors |

```
credit_flags_match failed, early flags 1 0 at 1023 free and 0 in flight
row_flags_match failed, early flags 1 0 0 at row 0 of group 1
size_load_match failed, size 2 groups and last row 64 against 2 and 63
taken_word_matches failed, 000010000fffbffff against 10000000000000000, read pointer 1
launch_exact failed, launch 1 where the decision gives 0 at pattern count 10
burst_flag_matches failed, flag 1 at burst 2047
commit_due_matches failed, commit_due 1 at slot 3, commit slot 0
count_jump_matches failed, count_jump 1 at pattern count 3, expected 3
```

A stale credit compare, planted the same way, passed `reduced` without
`credit_flags_match` firing, because that case never brings the pixel FIFO
to its limit. Whether any CI case does was not measured. The
`!pattern_moved` term of the launch register matters only when a pattern
edge moves at count 10, which no top-level case does. The transmit unit
bench moves the edge at every count, and `launch_exact` stayed silent there.

## Assertions of the cine writer's engine reset

`32a5f58` registers the synchronized engine reset of the cine clients once
more and folds it into the registered word flag `cine_head_usable` of
`memory.sv` (`doc/memory.rst`, Engine reset of the cine writer). It adds
three run-time assertions of the same kind. Four faults were planted in one
scratch copy of the tree with the RTL of `32a5f58`, outside the repository,
each behind a plusarg of its own, and two testbench builds of that copy
served them. Each fault ran `cine_reset_engine` with the binary of the copy,
and the run was stopped once the label appeared in its log. A fault changes
the registered term or its inputs, never the assertion.

| File | Label | Planted fault | Case | Fired |
| --- | --- | --- | --- | --- |
| `rtl/memory/memory.sv` | `head_usable_matches` | `cine_head_usable` kept after the writer's pop (`+fault_usable_pop`) | `cine_reset_engine` | yes, 576.7 us, at the first cine copy |
| `rtl/memory/memory.sv` | `head_usable_matches` | `cine_head_usable` loaded without the synchronized engine reset (`+fault_usable_reset`) | `cine_reset_engine` | no, 160 checks passed |
| `rtl/memory/memory.sv` | `reset_copies_match` | writer copy loaded from the read port copy, a cycle late (`+fault_copy_late`) | `cine_reset_engine` | yes, 2.2 us, at the engine reset of the start-up |
| `rtl/memory/cine_writer.sv` | `word_blocked_in_reset` | writer fed from the synchronizer output in place of its copy (`+fault_writer_early`) | `cine_reset_engine` | yes, 1,013.5 us, once, in `RECORD` |

```
head_usable_matches failed, usable 1, head valid 0, reset copies 0 0
reset_copies_match failed, read port 1, writer 0
word_blocked_in_reset failed, a word is offered in state 1 while the engine reset is seen
```

The fault without the reset term of `cine_head_usable` was not caught, and
`word_blocked_in_reset`, which would also see it, stayed silent. The read
side of the cine FIFO enters reset in the same memory cycle in which the
synchronizer output rises, because both are two-flop stages of the same
engine reset, so no word is popped in that cycle. In `RECORD` the writer
takes a word in the cycle in which it is offered unless the staging FIFO is
full. The flag is therefore low already when the copies rise, and the fault
shows only when the engine reset meets a word that waits for staging room
or a header that waits for its decision. `cine_reset_engine` does not make
that happen, and no other case was run with this fault.

The planted copy was not run without a plusarg. Its run with
`+fault_usable_reset` ended as the clean tree does, with 160 checks passed
and no error. The full CI list and the unit benches were not run on the
planted copy.

## Assertions of the capture restart

The restart of each capture edge clock has two simulation checks since
`a669c01`. `restart_in_slot` in `capture_clock_watch` fails a restart of the
start sequence in any slot other than `RESTART_SLOT`. The testbench check
`capture restart` (message label `restart_locked`) fails a restart while
`pattern_locked` of the frontend is low, and it lives in `tb_checks.svh`
because the watch does not see the lock. An aborted start, which lowers the
stop from `DOWN` with the unit still held, is not counted as a restart.

Both faults were planted in one scratch copy of the tree at `a669c01`,
outside the repository, each behind a plusarg, so one testbench build served
both. Without a plusarg the copy runs slot 1 and an unchanged lock.

| File | Label | Planted fault | Case | Fired |
| --- | --- | --- | --- | --- |
| `rtl/capture/capture_clock_watch.sv` | `restart_in_slot` | the start sequence waits for the slot before 2 instead of the slot before `RESTART_SLOT` (`+restart_slot=2`) | `reduced` | yes, 2.6 us, 4 errors |
| `rtl/common/pattern_phase.sv` (copy only) | `restart_locked` | the lock compares the count at a toggle with 3 instead of 2, so the count never locks (`+fault_restart_locked`) | `reduced` | yes, 2.6 us, 4 failed checks |

```
%Error: capture_clock_watch.sv:143: ... g_front_end[3].watch: restart_in_slot failed, edge clock restarted in slot 2, RESTART_SLOT 1
[     2626.666 ns] check: FAIL capture restart: restart_locked: front end 3 edge clock restarted at pattern count 9, pattern lock 0
```

Line 143 is that of the scratch copy, whose plusarg code moves the
assertion by seven lines. With the restart moved to slot 2, `reduced`
still passed its 60 checks, which agrees with the derivation in
`doc/capture.rst` (Timing budget, Restart slot) that every slot keeps those
front ends inside the budget. With the broken lock the case reached its time
limit, because no event fires without the lock.

On the committed RTL all 40 CI cases passed, run one by one with
`make sim-case-<name> SIM_JOBS=2`. `capture restart` passed 185 times, 4 to
8 per case, and `restart_in_slot` stayed silent in every case and in the
capture unit bench, which passed with 62 checks. The restart follows the lock only
by timing. The count also loses its lock for one pattern period after a
moved pattern edge, and whether a restart can meet that period was not
examined.

## Assertions of the register crossing reset rule

A reset of one domain cleared the acknowledge of `regbus_cdc` together
with its synchronizer. When it came after the register logic had taken a
write, the request was still up after the reset and the crossing ran the
write a second time, so `FE_TRAIN` or `CINE_CONTROL` bit 1 could act twice.
The crossing now keeps a done marker without reset, set on the edge at
which `rb_valid` is high and cleared when the request is seen to fall. A
request still up after the reset is answered without a second access when
the marker is set, and busy holds the next request back while it is set.

A second fault showed up in the scratch testbench below. The master loaded
the payload as a request left the queue, so after a time-out the payload of
the next request to the same domain was on the bus while a domain that had
left a long reset just before the time-out could still start the old
request. That domain took the next write early and again when it was
raised. The master now shows the payload from the edge that raises
`m_req`.

Two run-time checks in `regbus_cdc` guard the rule. `write_once` fails
when one request of the bridge takes a second write, and
`answer_again_matches` fails when the crossing answers a request without an
access although that request took no write. Both count requests by the
rising edges of `m_req` and exist only in simulation.

### Method

The top-level cases reach neither check, because none of them cuts the
acknowledge of a write with a reset, so a scratch testbench outside the
repository was used. It joins `register_master` (time-out of 256 cycles)
and one `regbus_cdc` of domain 1 to a register model on its own two reset
copies, released on the same edge as the crossing. It makes random reads
and writes, each write with its own data word, and resets the domain at
random points for 0.4 to 50 us and the bridge for up to 2 us. A second mode
ends each domain reset within 150 ns of the time-out of the request that it
holds. The testbench fails on a write taken twice, on a write answered with
status 0 that was not taken exactly once, and on `rb_valid` while the
register model is in reset. Each fault was planted in a scratch copy of
`regbus_cdc.sv` and run with seed 1, 20,000 requests and a domain period of
8.33 ns.

| File | Label | Planted fault | Fired |
| --- | --- | --- | --- |
| `rtl/common/regbus_cdc.sv` | `write_once` | the marker cleared by the domain reset | yes, 65.5 us, request 402 |
| `rtl/common/regbus_cdc.sv` | `answer_again_matches` | busy low in reset whatever the marker | yes, 11.3 us, request 72 |

```
[65536581] %Error: fault1.sv:177: Assertion failed in tb_regbus.crossing: tb_regbus.crossing: write_once failed, request 402 took a second write at 1192
[11270265] %Error: fault2.sv:183: Assertion failed in tb_regbus.crossing: tb_regbus.crossing: answer_again_matches failed, request 72 answered without its write
```

### Results

Random mode was run on 15 runs (domain periods of 6.25, 8.0, 8.33, 11.1
and 13.0 ns, seeds 1 to 3, 20,000 requests each), the reset end mode on 8
runs (8.33, 11.1, 13.0 and 20.0 ns, seeds 1 and 2, 5,000 requests each).

| RTL | Random resets | Resets ending at the time-out |
| --- | --- | --- |
| `394a582` | 15 of 15 runs fail, 260 errors | 4 of 8 runs fail, 77 errors |
| done marker, payload loaded from the queue | 0 of 15 runs fail | 4 of 8 runs fail, 77 errors |
| done marker, payload shown at the raise | 0 of 15 runs fail | 0 of 8 runs fail |

At 8.33 and 20 ns the reset end mode never met the window, since the
release falls on a domain edge either before the request is dropped or
after the next payload. In every run the first `rb_valid` after a release
was high from the third domain edge after the release edge, and an answer
without access came on the third edge, as the specification states. A run
of 50,000 requests answered 18 requests without a second access.

With both changes, `make lint` is clean, `make unit` passes 8 of 8
benches, and `registers`, `resets_conditioning`, `resets_memory`,
`resets_engine`, `resets_transmit`, `resets_bridge`, `resets_safety`,
`separate_resets`, `reduced` and `stopped_bit_clock` pass with neither
check firing.

The marker fault was also run, behind the plusarg `+fault_marker_reset`
in a scratch copy of the tree, in `resets_conditioning`, `resets_engine`,
`resets_memory`, `resets_transmit`, `separate_resets` and `registers`. All
six passed and `write_once` stayed silent, because no top-level case cuts
the acknowledge of a write with a reset. Until such a case exists, the two
checks are seen to fail only in the scratch testbench. The stopped-clock
hazard and a payload sampled on the edge at which it changes were not
simulated, and a reset that asserts on the very edge of a take was not
modelled, because the simulated reset copies assert together.

## Request queue, output skid and copy select

Three faults were found by reading the RTL. `packet_receiver` raised the
soft reset pulse for a `SOFT_RESET` write even when a full queue then
dropped the write. `frame_output` carries the frame fields of each pixel
through its two skid registers, and nothing checked that a pixel was taken
into its own frame. The line store switches its read address from the copy
address back to the lane address on a select that drives the same untimed
block RAM reset as the buffer bit, and no assertion covered that switch.

The receiver now raises the pulse only for a write that the queue takes, and
a dropped request sets `STATUS` bit 3 until the bridge is reset. The case
`queue_full_soft_reset` checks both. `pixel_frame_kept` in `frame_output.sv`
fails a pixel taken into a frame other than its own, and
`copy_select_settled` in `engine.sv` fails a lane read that meets the copy
select of the line store in the read cycle, the two cycles before it or the
cycle after it.

The unfixed receiver served as the fault of the case. The two assertions
were run on one scratch copy of the tree, outside the repository, with each
fault behind a plusarg of its own (`2fd35db` for the copy select, `c26a427`
for the pixel frame).

| File | Check | Planted fault | Case | Fired |
| --- | --- | --- | --- | --- |
| `rtl/bridge/packet_receiver.sv` | case `queue_full_soft_reset` | pulse raised without the queue check (the RTL of `394a582`) | `queue_full_soft_reset` | yes, 4 checks failed at 456.5 us |
| `rtl/output/frame_output.sv` | `pixel_frame_kept` | the spare register never loads, so a pixel taken while the writer stalls is lost | output unit bench | yes, 103 errors from 61.2 us |
| `rtl/output/frame_output.sv` | `pixel_frame_kept` | the same | `host_stall` | yes, 1,023 errors from 2,417.6 us |
| `rtl/engine/engine.sv` | `copy_select_settled` | `cine_copy` holds `ls_copy` high after its first copy | `cine_freeze_read` | yes, 21,504 errors from 768.2 us |

```
check: FAIL case: 1 soft reset pulses from the dropped write
check: FAIL case: STATUS 0x00000002 with status 0, bit 3 (request dropped) set
pixel_frame_kept failed, pixel of frame 1 (first 1) taken into frame 0 at column 1, row 499
copy_select_settled failed, a lane read met the line store copy select 1111 (two cycles before, one before, read, one after)
```

The first version of `pixel_frame_kept` compared the frame field of every
pixel with the frame being written. It failed the clean output unit bench
(196,606 errors), which sends noisy frame fields after `out_first`, as the
port allows. The assertion now follows the frame of each pixel from its
`out_first` through a copy of the skid registers, and the results above are
from that version.

In the unit bench the lost pixel left frame 0 one pixel short, so the first
pixel of frame 1 was taken as its last, and the bench also failed on a
time-out. In `host_stall` the short frame 2 never reached the host, the
frame packet checks passed on the two frames that did, and only the case's
`FRAMES_DROPPED` check failed beside the assertion. With the copy select
held, every lane read after the first copy took the copy address, and the
pixel, image and frame checks failed as well (43 checks).

The clean tree at `c26a427` gave these results, with none of the three
checks firing.

| Run | Before the fix | After the fix |
| --- | --- | --- |
| `queue_full_soft_reset` | 13 passed, 4 failed | 17 passed, 0 failed |
| `reduced` | | 56 passed, 0 failed |
| `host_stall` | | 133 passed, 0 failed |
| `registers` | | 102 passed, 0 failed |
| `abandon_reads` | | 52 passed, 0 failed |
| `cine_freeze_read` | | 234 passed, 0 failed |
| `resets_memory` | | 55 passed, 0 failed |
| `make unit` | 7 of 8 benches, output failed on the first `pixel_frame_kept` | 8 of 8 benches |
| `make lint` | | clean |

The writer stalls only on the first pixel of a group, so the skid holds
pixels of two frames at most in the one cycle in which the last pixel of a
frame leaves it as the first pixel of the next enters. The message
`skid_frame_start` marks that cycle. The clean output unit bench, which
sends frames back to back, printed it four times, each time with the older
pixel leaving in the same cycle, and `pixel_frame_kept` stayed silent. None
of the seven top-level cases above printed it.

`copy_select_settled` follows `ls_copy` through a count of two line-store
control registers, not through the line store itself, so a fault in those
registers is not seen by it. The planted copy-select fault is coarse (the
select never returns), and no fault that moves the switch by only a cycle or
two was tried, because no case brings a lane read that close to a copy.
The full CI list, synthesis and place and route were not run on these
changes.

## Top-level cases of the register reset rule

`regbus_reset_conditioning` and `regbus_reset_memory` now cut the
acknowledge of a write with a reset of its domain (see the Top-level
testbench section of `doc/testbench.rst`). They reset the domain 1 ns after
each domain edge from two before the take of `FE_TRAIN` = 0x2 or
`CINE_CONTROL` = 0x2 to one after the request falls, and once from the take
until the time-out with a second write queued behind the cut one. Each
position must give exactly one take, counted at `rb_valid`, with status 0,
or status 1 and two takes in order at the time-out position.

Each fault below was planted in a scratch copy of the tree at `c6713c3`
(the merge of the done marker), outside the repository, built with
`make sim-build SIM_JOBS=2` and run with `make sim-case-NAME`. The marker
fault ran before the time-out position was added to the cases.

| File | Planted fault | Case check that failed | Assertion that fired |
| --- | --- | --- | --- |
| `rtl/common/regbus_cdc.sv` | the marker cleared by the domain reset | reset just after the take and one edge later, taken 2 times, in both cases | `write_once`, twice in each case |
| `rtl/common/regbus_cdc.sv` | busy low in reset whatever the marker | time-out position, 1 take, the queued write answered with status 0 without its own, in both cases | `answer_again_matches`, once in each case |

```
[778376666] %Error: regbus_cdc.sv:179: Assertion failed in tb_top.dut.register_crossing[0].crossing: tb_top.dut.register_crossing[0].crossing: write_once failed, request 26 took a second write at 1005
[   778993.333 ns] check: FAIL register: write of 0x1005 = 0x00000002 with the conditioning reset just after the edge of the take: taken 2 times, first at edge 5, answered with status 0 (once with status 0 expected)
[1047691333] %Error: regbus_cdc.sv:183: Assertion failed in tb_top.dut.register_crossing[3].crossing: tb_top.dut.register_crossing[3].crossing: answer_again_matches failed, request 18 answered without its write
[  1048283.333 ns] check: FAIL register: write of 0x4001 = 0x00000002 cut by a memory reset until the time-out answered with status 1 (1 expected), a write of 0x00000000 behind it with status 0 (0 expected), 1 takes with data 0x00000002 then 0x00000000
```

| RTL | `regbus_reset_conditioning` | `regbus_reset_memory` |
| --- | --- | --- |
| `394a582` | 69 passed, 2 checks failed | 147 passed, 2 checks failed |
| marker fault | 69 passed, 2 checks failed, 2 errors | 147 passed, 2 checks failed, 2 errors |
| busy fault | 67 passed, 1 check failed, 1 error | 149 passed, 1 check failed, 1 error |
| `80f487b` | 68 passed, 0 failed | 150 passed, 0 failed |

The case runs on `394a582` and with the marker fault were made before the
time-out position was added. The payload fault of the master (a payload
loaded as the request leaves the queue) was not planted, because it needs
a domain that leaves a long reset within two cycles of the time-out, which
neither case places. A reset that asserts on the very edge of a take is not
modelled, since the case asserts it 1 ns after the edge.

## Held last row of the output reader

The frame output reader compares its row with a registered copy of the
half's last row (`read_last_row`), taken while the reader is idle, instead
of reading the two-entry field RAM behind `read_half`. That RAM read set the
worst memory-clock path on seeds 1 and 3 of the release 2.0 run at `fbcb0b9`
(8.27 ns against 8.0 on seed 3). The assertion `last_row_held` fails when
the copy differs from the entry of the half being read.

The fault below was planted in a scratch copy of the tree outside the
repository and run with `make unit-output`.

| File | Planted fault | Bench result | Assertion that fired |
| --- | --- | --- | --- |
| `rtl/output/frame_output.sv` | the copy taken from the other half | output bench, time-out with 720 of 2,712 words, 4 passed, 2 failed | `last_row_held`, 9,488 errors from 11.9 us |

```
[11916000] %Error: frame_output.sv:298: Assertion failed in tb_output.dut.last_row_check: tb_output.dut.last_row_check: last_row_held failed, held row 31 against 63 of half 1
```

## Early staging RAM read of the delay generators

Each delay generator reads its staging RAM one cycle before the pixel's word
arrives, at a column address that each lane copies from the root of the
broadcast, and registers the result. Before, the word's own column bits
addressed the RAM and its output ran on into the ring, the step adder and
the aperture compare in the same cycle; on seed 4 of the release 2.0 run at
`67adca3` that path took 11.66 ns against the 11.11 ns engine clock, 10.37 ns
of it routing, with lane 27's RAM 41 tiles left of and 51 tiles above its
word register and its load. The assertion `staging_read_early` fails when,
on a pixel that issues a row or loads a column start, the registered read
differs from the RAM at the word's own column.

The fault below was planted in the work tree, run with `make unit-engine`
and taken out again.

| File | Planted fault | Bench result | Assertion that fired |
| --- | --- | --- | --- |
| `rtl/engine/engine.sv` | the read address copied from the group copy, one cycle late | engine bench failed, exit 1 | `staging_read_early`, in every lane from 11.57 us |

```
[11573148] %Error: delay_generator.sv:104: Assertion failed in tb_engine.dut.channel[0].generator.staging_read_check: tb_engine.dut.channel[0].generator.staging_read_check: staging_read_early failed, column 0
```

With the fault taken out, the engine bench passed 551 checks in both
geometries and no assertion fired.

## Filled fields ahead of the toggle

The conditioning loads `filled_buffer`, `filled_index`, `filled_frame`,
`filled_last` and `filled_flags` on `handover_send` and toggles
`filled_toggle` one cycle later, from `toggle_due`. Before, both changed on
the same edge, and the field rule of 0 to 22.0 ns let a field arrive after
the engine's sample one engine period behind a toggle routed in 1 ns. The
assertion `filled_fields_lead` fails when, on the edge that toggles, the
fields differ from the fields of the check being handed over.

The fault below was planted in a worktree of `bf10656`, run with
`make unit-conditioning` and taken out again.

| File | Planted fault | Bench result | Assertion that fired |
| --- | --- | --- | --- |
| `rtl/conditioning/frontend.sv` | the fields loaded on `toggle_due`, with the toggle | conditioning bench failed, exit 1 (27 passed, 1 failed) | `filled_fields_lead`, at every handover from 110.5 us |

```
[110471337] %Error: frontend.sv:578: Assertion failed in tb_conditioning.dut: tb_conditioning.dut: filled_fields_lead failed, the fields differ from the check at the toggle
```

With the fault taken out, the conditioning bench passed 27 checks and no
assertion fired, and `make sim-ci` at `bf10656` passed 53 of 53 cases.
