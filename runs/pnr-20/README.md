# Registered pulser launch: every clock met, one crossing rule stale

`make pnr-seeds` at `f5fbb8c` (router1, static placer, `UNIT_REGIONS=0`),
seeds 1 to 4 side by side, 847 to 949 s of routing per seed. Against
`runs/pnr-19` the pulser launch is a register set from pattern count 10, and
the LUT that joins the pulser reset copy with the safety force-off is bound
in the tile of the copy.

| Clock | Target | pnr-18, lowest | pnr-19, lowest | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
| --- | --- | --- | --- | --- | --- | --- | --- |
| capture (4 dividers) | 90 | 161.7 | 130.4 | 130.3 or more | 122.5 or more | 181.7 or more | 123.6 or more |
| conditioning | 120 | 134.9 | 134.3 | 138.5 | 139.6 | 142.5 | 129.3 |
| transmit | 160 | 161.2 | 157.4 | 203.5 | 195.1 | 193.0 | 179.2 |
| engine | 90 | 112.3 | 130.6 | 137.0 | 130.3 | 135.8 | 142.3 |
| memory | 125 | 142.1 | 120.4 | 137.5 | 134.2 | 135.6 | 143.6 |
| bridge | 100 | 131.2 | 124.8 | 140.4 | 149.8 | 139.1 | 129.8 |

Every seed meets every clock, transmit by 19 to 43 MHz where it had 0.04 ns
of slack in `runs/pnr-18`. No log has a `Hold/min` line, and the skew
report and ecppack pass. The crossing check failed on every seed:

```
crossings: FAIL, 5 crossing nets are covered by no rule:
    clocks.pll_a.CLKOP -> pin bridge_clk: m_rdata[0] (register, 1 sinks through logic, e.g. register_crossing[0].crossing.m_req_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI)
crossings: 51 passed, 1 failed
pnr: seed 1, 1 of 5 post-route steps failed
```

## Cause and fix

The sink is `rdata_seen` of the register master (`register_master.sv`
line 170), which this synthesis named after a net of `register_crossing[0]`.
The rule for register read data named its sink by the `host_bridge.` prefix
only. It now also matches the sink's source file, which does not depend on
the names that Yosys gives. `scripts/check_crossings.py` with the new rule
on the routed designs of this run: `crossings: 52 passed, 0 failed` on all
four seeds. The other steps were not run again.

## What limits

- Transmit: the delay table output to a group's `word_copy` under the top
  edge (seed 2, 4.41 ns of routing), and the launch register, which the
  placer left at (79,53), to the pulser timer (seed 4, 3.14 ns).
- Memory: the cine FIFO RAM output to `cine_head` (seed 2, 3.19 ns of
  routing after 4.26 ns of RAM clock to output), and the synchronized engine
  reset through the cine writer into the cine settings (seed 4).
- Conditioning: the capture retiming checks against the pattern count.

![placement, seed 1](placement-seed1.png)
