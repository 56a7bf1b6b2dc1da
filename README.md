# Ilion-PRS: programmable packet-header parser

`prs` is the packet-header parser of one ingress pipe of a 12.8 Tb/s switch
(one per 400 Gb/s port group). It takes the first 128 bytes of each packet,
walks a 32-row ternary rule table for up to eight transitions per head with
four parse engines, extracts fields into 32 containers of 16 bits, and hands
the header vector on in arrival order at 450 Mpps. It is one flat, L-shaped
block in ASAP7 at 900 MHz with 14 SRAM macros, configured over AXI4-Lite and
tested by scan, memory BIST and an IEEE 1149.1 TAP.

<img src="runs/prs_placed.png" width="360" alt="placed prs block: engines 0 and 1 in the north-east quadrant, 2 and 3 in the south-west, the notch at the south-east">

The specification is [doc/spec.rst](doc/spec.rst), the port and register
interface [doc/interface.rst](doc/interface.rst), the integration notes
[doc/integration.rst](doc/integration.rst) and the review of the plan
[doc/design_review.rst](doc/design_review.rst). Runs and their records are in
[runs/](runs/README.rst).

## Status

Release 1.0 is **signed off** and tagged `v1.0` ([runs/release_1_0.rst](runs/release_1_0.rst)).
Release 1.1 adds the read-only counter NO_MATCHES (0x0024) as a functional
ECO on the 1.0 database ([runs/eco_counter_1.rst](runs/eco_counter_1.rst)).
Its release run ended in `SIGNOFF PASS prs: 30 passed` with every own check
passing ([runs/release_1_1.rst](runs/release_1_1.rst)), so release 1.1 is
**signed off** and tagged `v1.1`. It remains the signed-off release.

Release 1.2 lays the block out again from the RTL, with the counter now in
rtl/, and recovers power and area ([runs/power_1.rst](runs/power_1.rst)).
Its first release run, at commit 3f5cef7 (tag `v1.2`), failed electrical
on trst_n's port buffer and the goal on cell area
([runs/release_1_2.rst](runs/release_1_2.rst)). Release 1.2.1 fixes the
layout (port buffers, slew after power recovery, hold at FF). Its release
run, `make signoff SIGNOFF_ARGS="--release -j 14"` in one make call from an
empty build folder at commit 4204120, ended in `SIGNOFF FAIL prs (not signed
off): 28 passed; failed: goals`, on the goal of 17,000 um2 of cells alone,
with every own check passing ([runs/release_1_2_1.rst](runs/release_1_2_1.rst)).
Release 1.2.1 is therefore **not signed off**; it is tagged `v1.2.1`, and
`make handoff` refused to build its files. The figures below come from
that run unless a row names another source; runs/signoff.csv was renewed on
the same layout at commit acdca14. Open besides the cell area: the hold
buffers, the clock skew, and the standard cells' power in both windows,
which release 1.2 met and 1.2.1 misses by under 0.1 mW. Main after commit
7abab8e meets both power aims on a partial run of its layout, which has had
no record or release run yet (Open items).

| target | limit | release 1.2.1 | release 1.1 | release 1.0 |
|---|---|---|---|---|
| setup, func/shift/mbist at SS, TT, FF | met | +49.9 ps at SS (func, mbist), +734.4 ps (shift), +143.8 ps TT, +164.9 ps FF | +55.1, +675.1, +141.9, +161.6 ps | +56.0, +679.7, +141.9, +161.6 ps |
| hold, every mode and corner | met; 1.2 keeps +5 ps at FF | +6.2 ps at FF, +13.6 ps TT, +19.2 ps SS | +6.6, +16.8, +28.1 ps | the same as 1.1 |
| throughput | 450 Mpps | 450.0 (virus and workload) | 450.0 | 450.0 |
| die area | at most 75,252 um2 | 75,251.5 um2 (S = 274.32 um) | the same | the same |
| SLVT share | at most 32% of cells; 1.2 aims at 5% | 3.3% (3,268 of 98,482 cells) | 13.5% (13,527) | 13.5% (13,450 of 99,660) |
| power, virus window at SS | 1.2 goal: at most 51.0 mW; 24.3 mW of standard cells | 50.99 mW, 24.38 mW of it standard cells (open; 24.35 by own check) | 53.09 mW, 26.4 mW | 53.06 mW, 26.4 mW |
| standard cells, workload window | 1.2 aims at 19.3 mW | 19.34 mW (own check; open) | 21.0 mW | 21.0 mW |
| virus power against workload | at least 1.2 times | 1.259 (own check) | 1.258 | 1.258 |
| static IR drop | 3% at 1.25 times the virus power | 1.59% VDD, 1.19% VSS at 1.25 times the steady virus power of 51.0 mW; 1.28% at 1.0 times against 2.4% | 1.62% VDD, 1.23% VSS at 1.25 times 53.1 mW; 1.29% at 1.0 times | 1.62% VDD, 1.23% VSS; 1.29% at 1.0 times |
| IR drop under memory BIST | 3% at 1.25 times its power | 1.76% VDD, 1.39% VSS at 1.25 times 52.7 mW; 1.41% at 1.0 times (`make ir_mbist` on the same layout) | 1.77% VDD, 1.39% VSS at 1.25 times 53.7 mW | not measured |
| cells | limit 100,000; 1.2 aims at 98,500 placed | 85,964 synthesized, 98,482 placed | 85,964, 99,987 | 85,736, 99,660 |
| cell area | 1.2 goal: at most 17,000 um2 | 17,142.9 um2 (open) | 17,242.7 um2 | 17,205.8 um2 |
| hold buffers | 1.2 aims at 300, and 100 on input ports | 709, 242 on input ports (open) | 1,429, 1,282 on input ports | 1,428 |
| clock tree | slew at most 60 ps; 1.2 keeps skew within 30 ps | latency 328 ps at SS, skew 34.9 ps (open), slew 40.4 ps, port skew 16.4 ps | latency 302 ps, skew 29.8 ps, slew 41.4 ps, port skew 18.3 ps | latency 301 ps, skew 30.5 ps, port skew 18.7 ps |
| hand-off abstract | as release 1.1 | abstract LEF byte for byte 1.1's; pins and macro places equal | the same as 1.0 | first release |
| electrical | slew, capacitance, fanout; a buffer at each port | met (worst slew 286.8 ps at SS against 320); release 1.2 failed on trst_n | met | met |
| DRC, LVS | kit deck clean | 0 markers on the 157 sampled windows; LVS clean | 0 markers on the 157 sampled windows; LVS clean | 0 markers on about 291 of 784 windows; LVS clean |
| scan, MBIST | pass on the final netlist | 8 chains of 2,911 or 2,912 shifted; every bench run on both netlists | 8 chains of 2,911 or 2,912 shifted; every bench run on both netlists | 8 chains of 2,907 or 2,908 |
| coverage, mutants | 90% lines and branches, 85% and 70% mutants | 99.5% / 95.5%, 93.3% / 95% (the same 3 survivors) | 99.5% / 95.5%, 93.3% / 95% (3 survivors) | 99.5% / 95.2%, 93.3% / 95% (3 survivors) |

## Building

The tools the project needs: the `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD,
KLayout, Verilator, Python 3, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

    make synth           # netlist at SS
    make place           # floorplan, grid, scan, placement (build/flow)
    make recover views   # clock tree, routing, the timing ECO (11_eco), power recovery (12_recover), GDS, views
    make signoff         # all of the above, the sign-off command and the own checks
    make ir_mbist        # power and IR of the memory BIST run, and its IR map at 1.25 times
    make handoff         # the chip's files in build/handoff, after a passing sign-off
    make power_breakdown # power and area by kind of cell and by unit, in both windows

Make `build/` a link to a scratch folder before the first build. A build from
an empty folder to the recovered GDS takes about 30 minutes on four threads. A
whole sign-off run takes about two hours, and `make handoff` about five
minutes. Each stage depends on a content stamp of its scripts and settings
(build/stamps), so a new checkout over an old build folder redoes only what
changed. `make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv. A
release run (`SIGNOFF_ARGS=--release`) compares its figures with that record
and cannot write it.

The NO_MATCHES counter of release 1.1 is now part of rtl/, tb/ and model/.
Earlier releases are rebuilt from their tags in a clone of their own, with
an empty build folder:

    git checkout v1.0 && make signoff     # release 1.0, stage 11_eco, signoff/prs.toml
    git checkout v1.1 && make signoff     # release 1.1, the counter as an ECO on 11_eco
                                          # (stage 12_eco_counter, signoff/prs_eco.toml)

## Test command

    make ci

It runs the model's own tests, `signoff run signoff/prs.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the
equivalence of the placed netlist with the RTL, `signoff run --early` on the
placed layout, and the floorplan and scan target check (which must fail its
bad case). `.ci/run` installs what is missing and calls it.

## Open items

[signoff/pending](signoff/pending) lists what release 1.2.1 misses, each
with its best figure and what was tried ([runs/power_1.rst](runs/power_1.rst),
[runs/release_1_2_1.rst](runs/release_1_2_1.rst)):

- Cell area: 17,142.9 um2 against the goal of 17,000 (release 1.2:
  17,095.1). The release run fails on this goal alone. The hold, clock and
  repair cells that the tree's 20 ps skew bound and the hold margins need
  take the rest; three attempts missed it.
- Hold buffers: 709 against 300, 242 of them on input ports against 100.
  The spread of the head input registers' clocks at FF and the scan flops'
  hold time on a slow edge keep them.
- Clock skew: 34.9 ps on sign-off against 30 ps (release 1.1 had 29.8 ps).
  The gated branches of the rule store and the order tracker come out about
  20 ps after the mean.
- Standard-cell power: 24.38 mW in the virus window against 24.3, and
  19.34 mW in the workload window against 19.3 (release 1.2: 24.29 and
  19.28). The hold margin that keeps +5 ps at FF, the slew bound in power
  recovery, and fewer swaps to RVT on this layout cost it; it was not tried
  again in this release.

What the sign-off does not settle:

- Macro power and timing rest on the kit's fakeram views (one typical view,
  power scaled to the specification's 3.5 and 0.8 mW), so those paths and
  the IR figures are estimates.
- The DRC deck runs on a sample of the die's windows in each run. The rest
  of the die was not checked by the deck in that run.
- Three mutants survive ([runs/mutants_1.rst](runs/mutants_1.rst)). Each
  changes a register but no port. A register assertion would need the bench
  to reach inside the design, which sign-off refuses.
- The memory BIST power window is bounded by what the ports show (drain done,
  in_ready back), which may be a few cycles off the March run's own start
  and end.
- Release 1.2.1's threshold recovery kept no LVT to RVT swap below 250 ps
  of slack, where whole chunks went back. On main after commit a146c70, a
  chunk that goes back whole is tried again in halves: a partial sign-off
  run on that layout reads 50.80 mW (24.19 of standard cells), setup
  +45.6 ps and hold +6.2 ps, and our own check 19.18 mW in the workload
  window (runs/power_1.rst, section After release 1.2.1). That layout has
  had no record or release run yet.
- The abstract LEF's size is the bounding box, because the kit defines no
  overlap layer. Its obstructions leave the notch free.
