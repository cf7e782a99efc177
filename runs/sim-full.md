# Full-size runs in Verilator

## Run on the RTL of `ebfe985`

`make sim-full` ran the same case on the RTL of `ebfe985`, with the
line-store write registers, the FIFO heads in their RAM output registers,
the engine control flags and the registered pulser launch, beside the CI
simulations, `make coverage` and four place-and-route runs. It passed 506
checks with no failure and no model error, simulated 110.6 ms and took
about 6,400 s of wall time. Every figure of the table below equals the
release run to the last digit shown, which is expected, because the
changes keep the behaviour at the ports cycle for cycle.

```
[102526444.333 ns] tb: frame 2: memory busy 44.0 %, accumulation 365.7 MB/s (write 188.7, read 177.0), cine write 62.9 MB/s, output 11.8 MB/s, cine read 0.0 MB/s, total 440.5 MB/s
[102526444.333 ns] check: pass case: frame 2: period 33.3328 ms, 33.3328 ms expected, 0 events held back, 48 records copied
[110640493.079 ns] check: pass cine read: full-size record, last event: record 47, event 15 of frame 2, 32776 words, 0 mismatches
[110640493.079 ns] summary: case full_cine, 506 checks passed, 0 checks failed, 0 errors reported
```

The cine writer's header burst flag of `a3b7f5a` came later and was run in
the 40 CI cases only.

## Release run at `ad504d6`

`make sim-full` ran the case `full_cine` in the release run
(`runs/release-1.0.md`), from a clean clone with an empty build folder and
nothing uncommitted, beside the other release stages. The case is the one
described below (three full-size frames recorded into the cine loop, the
host stalling `bridge_txe_n` in 20 % of its cycles, the loop frozen and two
records read while frame 3 was imaged). It passed 506 checks with no
failure and no model error, simulated 110.6 ms and took 4,301 s of wall
time.

| Frame | Period | Held back | Busy | Accumulation | Cine write | Output | Cine read | Total |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 0 | 33.3328 ms | 0 | 43.3 % | 365.7 MB/s | 62.9 MB/s | 4.1 MB/s | 0 | 432.7 MB/s |
| 1 | 33.3328 ms | 0 | 44.1 % | 365.7 MB/s | 62.9 MB/s | 11.9 MB/s | 0 | 440.6 MB/s |
| 2 | 33.3328 ms | 0 | 44.0 % | 365.7 MB/s | 62.9 MB/s | 11.8 MB/s | 0 | 440.5 MB/s |
| 3, two reads | | 0 | 40.6 % | 365.8 MB/s | 0 | 0 | 40.7 MB/s | 406.4 MB/s |
| Requirements | 33.33 ms | | | 377 MB/s | 63 MB/s | 12 MB/s | | 452 of 700 MB/s |

```
[102526444.333 ns] tb: frame 2: memory busy 44.0 %, accumulation 365.7 MB/s (write 188.7, read 177.0), cine write 62.9 MB/s, output 11.8 MB/s, cine read 0.0 MB/s, total 440.5 MB/s
[102526444.333 ns] check: pass case: frame 2: period 33.3328 ms, 33.3328 ms expected, 0 events held back, 48 records copied
[104190097.128 ns] check: pass case: loop frozen, CINE_STATUS 0x3c030202
[110640493.079 ns] summary: case full_cine, 506 checks passed, 0 checks failed, 0 errors reported
```

The earlier record below was made on a tree with an uncommitted line-store
edit, so it does not count for a release.

## Three frames recorded into the cine loop

The case `full_cine` ran the top-level testbench on the `full` vectors
(192 x 512 pixels, 16 events, default event period) with cine recording on
from frame 0 and the host stalling `bridge_txe_n` in 20 % of its cycles. It
froze the loop in the last record of frame 2 and then read two records while
frame 3 was imaged. The binary was started directly, which is what
`make sim-full` does once it runs this case:

```
build/h6/full2/tb_top +case=full_cine +vectors=build/h6/vectors/full +verilator+error+limit+1000000
```

The RTL was commit `cf3bc52`, which holds the cine loop, with an uncommitted
change to `rtl/conditioning/line_store.sv`. The run passed 506 checks with
no failure and no model error, simulated 110.6 ms and took 98 minutes of
wall time on a shared machine.

| Frame | Period | Held back | Busy | Accumulation | Cine write | Output | Cine read | Total |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| 0 | 33.3328 ms | 0 | 43.3 % | 365.7 MB/s | 62.9 MB/s | 4.1 MB/s | 0 | 432.8 MB/s |
| 1 | 33.3328 ms | 0 | 44.1 % | 365.7 MB/s | 62.9 MB/s | 11.9 MB/s | 0 | 440.6 MB/s |
| 2 | 33.3328 ms | 0 | 44.0 % | 365.7 MB/s | 62.9 MB/s | 11.8 MB/s | 0 | 440.4 MB/s |
| 3, two reads (6.45 ms) | | 0 | 40.6 % | 365.8 MB/s | 0 | 0 | 40.7 MB/s | 406.4 MB/s |
| Requirements | 33.33 ms | | | 377 MB/s | 63 MB/s | 12 MB/s | | 452 of 700 MB/s |

```
[ 69199944.333 ns] check: pass case: frame 1: period 33.3328 ms, 33.3328 ms expected, 0 events held back, 32 records copied
[102532744.333 ns] tb: frame 2: memory busy 44.0 %, accumulation 365.7 MB/s (write 188.7, read 177.0), cine write 62.9 MB/s, output 11.8 MB/s, cine read 0.0 MB/s, total 440.4 MB/s
[102532744.333 ns] check: pass case: frame 2: period 33.3328 ms, 33.3328 ms expected, 0 events held back, 48 records copied
[104197366.227 ns] check: pass case: loop frozen, CINE_STATUS 0x3c030202
[110647642.192 ns] tb: reads in frame 3: memory busy 40.6 %, accumulation 365.8 MB/s (write 182.9, read 182.9), cine write 0.0 MB/s, output 0.0 MB/s, cine read 40.7 MB/s, total 406.4 MB/s
[110647642.192 ns] summary: case full_cine, 506 checks passed, 0 checks failed, 0 errors reported
```

Accumulation is 15.5 / 16 of the requirements' 377 MB/s because event 0 of a
frame writes without reading, as the specification derives. Frame 0 shows
only part of an output read, because the first frame is read out after the
end of its own window. The busy fraction counts eight data cycles per burst
at the pins of `sdram_a`, so row changes and refreshes come on top of it.
The rates come from the bursts that the arbiter granted to each client,
64 bytes each.

An earlier run of the same case, on the working tree of commit `099ac16`
before the cine loop was committed, failed its three period checks, which
read 0.0000 ms. The case took the fire times in the time step of the fire,
before the testbench had recorded it. The case now waits 1 ns past each
fire. The fire times in that log also gave 33,332,800 ns per frame, and its
traffic figures agree with the table to 0.1 MB/s.

| Run | Period checks | Other checks |
| --- | --- | --- |
| before the fix, `099ac16` and working tree | 3 failed (0.0000 ms read) | 503 passed |
| after the fix, `cf3bc52` | 3 passed (33.3328 ms) | 503 passed |

The two reads of 131,136 bytes each took 3.2 ms apiece at the host under
these stalls (40.7 MB/s), against about 1.05 ms with the board's 4 % stalls in
the reduced cases. The specification sets no rate for a cine read, which only
uses the gaps that the other clients leave.

Every cine copy of frames 0 to 2 (48 records of 16,384 words) matched the
model at the engine boundary, and every frame packet that arrived matched
`frame.hex`. The host stalls were random ones of 1 to 24 cycles. A long host
pause during a full-size cine read was not run at full size, only in the
reduced case `cine_host_stall`.

## One full-size frame

`make sim-full` ran the top-level testbench on one full-size frame (192 x 512
pixels, 16 events, 1,024 samples per window, 32 channels) at commit
`a6e2123`. It took 23 minutes of wall time and passed 142 checks with no
failure and no model error.

| Boundary | Items compared | Mismatches |
| --- | --- | --- |
| line-store writes, 17 windows | 557,056 | 0 |
| pixel FIFO words, 16 events | 1,572,864 | 0 |
| accumulated image in the SDRAM models | 98,304 | 0 |
| frame packet bytes | 98,304 | 0 |

```
[ 35898436.574 ns] tb: frame period 33.3328 ms (30.0005 frames/s), frame at the host 2.188 ms after its last fire
[ 35898436.574 ns] check: pass case: frame period 33332800.000 ns, 33332800.000 ns expected, 0 events held back
[ 35898436.574 ns] summary: case full, 142 checks passed, 0 checks failed, 0 errors reported
```

The simulated frame period is 16 events of 333,328 transmit cycles, the
30.0005 frames per second of the specification, with no event held back
for a buffer. The frame reached the host 2.19 ms after its last fire. Only
one frame was run, and the host never stalled in this run, so a sustained
rate under host stalls is not shown here.
