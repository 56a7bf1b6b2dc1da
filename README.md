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

Release 1.1 (commit 66077c7) is **signed off**: its release run ended in
`SIGNOFF PASS prs: 30 passed` with every own check passing
([runs/release_1_1.rst](runs/release_1_1.rst)). It remains the signed-off
release, and the chip holds its hand-off files.

Release 1.3 mends four defects of the RTL that release 1.2.1 shows at its
ports: a memory BIST run that a one-cycle core reset could start, throughput
below one head in eight cycles per engine with mixed parse depths and with
three engines, a read that overtook a complete write on AXI4-Lite, and
STATUS at the end of a BIST run. The block is laid out again from the mended
RTL. Its release run, `make signoff SIGNOFF_ARGS="--release -j 14"` in one
make call from an empty build folder at commit 739d45e, ended in
`SIGNOFF FAIL prs (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults`, failing on the cell-area goal alone ([runs/release_1_3.rst](runs/release_1_3.rst)). Release 1.3
is therefore **not signed off**, and `make handoff` refuses to build its
files. The figures below come from that run unless a row names another
source; runs/signoff.csv holds the same layout's figures (commit 11a8cac).
Open besides the cell area: the hold buffers, the clock skew, and the
standard cells' power in both windows, which miss their aims by under
0.1 mW (Open items).

| target | limit | release 1.3 | release 1.2.1 | release 1.1 |
|---|---|---|---|---|
| setup, func/shift/mbist at SS, TT, FF | met | +52.0 ps at SS (func, mbist), +778.2 ps (shift), +147.4 ps TT, +167.6 ps FF | +49.9, +734.4, +143.8, +164.9 ps | +55.1, +675.1, +141.9, +161.6 ps |
| hold, every mode and corner | met; 1.2 keeps +5 ps at FF | +5.6 ps at FF, +16.4 ps TT, +24.2 ps SS | +6.2, +13.6, +19.2 ps | +6.6, +16.8, +28.1 ps |
| throughput | 450 Mpps, one head in eight cycles per engine | 450.0 (virus and workload); 0.5 heads per cycle in every start phase with mixed depths, 0.375 with three engines | 450.0; 0.43 heads per cycle in one phase with mixed depths, 0.341 with three engines | 450.0 |
| die area | at most 75,252 um2 | 75,251.5 um2 (S = 274.32 um) | the same | the same |
| SLVT share | at most 32% of cells; 1.2 aims at 5% | 2.7% (2,631 of 99,061 cells) | 3.3% (3,268 of 98,482) | 13.5% (13,527) |
| power, virus window at SS | 1.2 goal: at most 51.0 mW; 24.3 mW of standard cells | 50.96 mW, 24.30 mW of it standard cells (24.34 by own check; open) | 50.99 mW, 24.38 mW | 53.09 mW, 26.4 mW |
| standard cells, workload window | 1.2 aims at 19.3 mW | 19.40 mW (own check; open) | 19.34 mW | 21.0 mW |
| virus power against workload | at least 1.2 times | 1.254 (own check) | 1.259 | 1.258 |
| static IR drop | 3% at 1.25 times the virus power | 1.59% VDD, 1.26% VSS at 1.25 times 51.0 mW; 1.27% at 1.0 times against 2.4% | 1.59% VDD, 1.19% VSS; 1.28% at 1.0 times | 1.62% VDD, 1.23% VSS; 1.29% at 1.0 times |
| IR drop under memory BIST | 3% at 1.25 times its power | 1.75% VDD, 1.39% VSS at 1.25 times 52.3 mW; 1.40% at 1.0 times (`make ir_mbist` on the same layout) | 1.76% VDD, 1.39% VSS at 1.25 times 52.7 mW | 1.77% VDD, 1.39% VSS at 1.25 times 53.7 mW |
| cells | limit 100,000; 1.2 aims at 98,500 placed | 86,254 synthesized, 99,061 placed | 85,964, 98,482 | 85,964, 99,987 |
| cell area | 1.2 goal: at most 17,000 um2 | 17,157.5 um2 (open) | 17,142.9 um2 | 17,242.7 um2 |
| hold buffers | 1.2 aims at 300, and 100 on input ports | 670, 289 on input ports (open) | 709, 242 | 1,429, 1,282 |
| clock tree | slew at most 60 ps; 1.2 keeps skew within 30 ps | latency 360 ps at SS, skew 40.7 ps (open), slew 47.9 ps, port skew 16.1 ps | latency 328 ps, skew 34.9 ps, slew 40.4 ps, port skew 16.4 ps | latency 302 ps, skew 29.8 ps, slew 41.4 ps, port skew 18.3 ps |
| hand-off abstract | as release 1.1 | abstract LEF byte for byte 1.1's; pins and macro places equal | the same | first release of the ECO |
| electrical | slew, capacitance, fanout; a buffer at each port | met (worst slew 288.1 ps at SS against 320) | met (286.8 ps) | met |
| DRC, LVS | kit deck clean | 0 markers on the 157 sampled windows; LVS clean | the same | the same |
| scan, MBIST | pass on the final netlist | 8 chains of 2,912 or 2,913 shifted; every bench run on both netlists | 8 chains of 2,911 or 2,912 | the same as 1.2.1 |
| resets | no control output unknown after reset | passed on the final netlist, also after one-cycle resets from unknown and random power-up values | long resets only | long resets only |
| coverage, mutants | 90% lines and branches, 85% and 70% mutants | 99.6% / 95.2%, 93.3% / 95% (the same 3 survivors) | 99.5% / 95.5%, 93.3% / 95% | 99.5% / 95.5%, 93.3% / 95% |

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
Earlier releases are rebuilt at their commits in a clone of their own, with
an empty build folder:

    git checkout 8a3a064 && make signoff  # release 1.0, stage 11_eco, signoff/prs.toml
    git checkout 66077c7 && make signoff  # release 1.1, the counter as an ECO on 11_eco
                                          # (stage 12_eco_counter, signoff/prs_eco.toml)

The scripts, patches and sign-off configuration of that ECO are also kept in
[eco/](eco/README.rst), outside make and CI, since the current layout no
longer needs them. They run at commit 66077c7.

## Test command

    make ci

It runs the model's own tests, `signoff run signoff/prs.toml --only
lock,design,bench,coverage,mutants`, the four-state reset check with
one-cycle resets and the core_reset_short run from random power-up values on
the RTL, the throughput runs with three engines, the flow through placement,
the equivalence of the placed netlist with the RTL, `signoff run --early` on
the placed layout, and the floorplan and scan target check (which must fail
its bad case). `.ci/run` installs what is missing and calls it.

## Open items

[signoff/pending](signoff/pending) lists what release 1.3 misses, each
with its best figure and what was tried ([runs/power_1.rst](runs/power_1.rst),
[runs/release_1_3.rst](runs/release_1_3.rst)):

- Cell area: 17,157.5 um2 against the goal of 17,000 (release 1.2.1:
  17,142.9). The release run fails on this goal alone. The hold, clock and
  repair cells that the tree's 20 ps skew bound and the hold margins need
  take the rest, and the RTL mends add 290 cells at synthesis; three
  attempts on release 1.2's RTL missed it.
- Hold buffers: 670 against 300, 289 of them on input ports against 100.
  The spread of the head input registers' clocks at FF and the scan flops'
  hold time on a slow edge keep them.
- Clock skew: 40.7 ps on sign-off against 30 ps (release 1.2.1: 34.9,
  release 1.1: 29.8). At SS the loop registers of engines 2 and 3 and the
  rule store come out up to 21 ps after the mean, and the order tracker's
  mask registers up to 21 ps before it.
- Standard-cell power: 24.30 mW in the virus window on sign-off (24.34 by
  our own check) against 24.3, and 19.40 mW in the workload window against
  19.3. The hold margin that keeps +5 ps at FF, the slew bound in power
  recovery, and swaps to RVT that go back near the setup margin cost it.
  Recovery tries a chunk that went back whole again in halves since commit
  7abab8e; on release 1.2.1's RTL a partial run read 24.19 mW with it, and
  on the release 1.3 layout sign-off reads 24.30 mW.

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
- The abstract LEF's size is the bounding box, because the kit defines no
  overlap layer. Its obstructions leave the notch free.
