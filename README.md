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
ECO on the 1.0 database ([runs/eco_counter_1.rst](runs/eco_counter_1.rst),
[picture](runs/prs_eco.png) with the ECO's cells in red). Its layout was
built in a clone with an empty build folder, the ECO's stages last at commit
f430ec3, and a sign-off run on the same layout renewed the record of figures
(runs/signoff.csv, commit 80f826c).
Its release run, `make signoff SIGNOFF_ARGS="--release -j 14"` on that
checkout at 80f826c, ended in `SIGNOFF PASS prs: 30 passed` with every own
check passing ([runs/release_1_1.rst](runs/release_1_1.rst)), so release 1.1
is **signed off** and tagged `v1.1`. `make handoff` built its hand-off files
from the ECO's database.

| target | limit | release 1.1 | release 1.0 |
|---|---|---|---|
| setup, func/shift/mbist at SS, TT, FF | met | +55.1 ps at SS (func, mbist), +675.1 ps (shift), +141.9 ps TT, +161.6 ps FF | +56.0, +679.7, +141.9, +161.6 ps |
| hold, every mode and corner | met | +6.6 ps at FF, +16.8 ps TT, +28.1 ps SS | the same |
| throughput | 450 Mpps | 450.0 (virus and workload) | 450.0 |
| die area | at most 75,252 um2 | 75,251.5 um2 (S = 274.32 um) | the same |
| SLVT share | at most 32% of cells | 13.5% (13,527 cells) | 13.5% (13,450 of 99,660) |
| static IR drop | 3% at 1.25 times the virus power | 1.62% VDD, 1.23% VSS at 1.25 times the steady virus power of 53.1 mW; 1.29% at 1.0 times against 2.4% | 1.62% VDD, 1.23% VSS; 1.29% at 1.0 times |
| IR drop under memory BIST | 3% at 1.25 times its power (the virus's limit) | 1.77% VDD, 1.39% VSS at 1.25 times 53.7 mW; 1.41% at 1.0 times ([eco_counter_1](runs/eco_counter_1.rst)) | not measured |
| virus power against workload | at least 1.2 times | 1.258 (26.5 against 21.0 mW, own check) | 1.258 (26.4 against 21.0 mW) |
| cells | about 86,000 planned, limit 100,000 | 85,964 synthesized, 99,987 placed, 1,429 of them hold buffers | 85,736, 99,660, 1,428 hold buffers |
| ECO, frozen figures | goals in signoff/prs_eco.toml | 332 cells added, 5 removed, 0 moved or resized, 612 nets rerouted; M8 and M9 unchanged | (no ECO) |
| clock tree | slew at most 60 ps | latency 302 ps at SS, skew 29.8 ps, slew 41.4 ps, port skew 18.3 ps | latency 301 ps at SS, skew 30.5 ps, port skew 18.7 ps |
| DRC, LVS | kit deck clean | 0 markers on the 157 sampled windows of the release run; LVS clean | 0 markers on about 291 of 784 windows; LVS clean |
| scan, MBIST | pass on the final netlist | 8 chains of 2,911 or 2,912 shifted; every bench run on both netlists | 8 chains of 2,907 or 2,908 |
| coverage, mutants | 90% lines and branches, 85% and 70% mutants | 99.5% / 95.5%, 93.3% / 95% (the same 3 survivors), on the patched RTL | 99.5% / 95.2%, 93.3% / 95% (3 survivors) |

## Building

The tools the project needs: the `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD,
KLayout, Verilator, Python 3, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

    make synth           # netlist at SS
    make place           # floorplan, grid, scan, placement (build/flow)
    make eco views       # clock tree, routing, GDS, the timing ECO (11_eco), views
    make signoff         # all of the above, the sign-off command and the own checks
    make ir_mbist        # power and IR of the memory BIST run, and its IR map at 1.25 times
    make handoff         # the chip's files in build/handoff, after a passing sign-off

Make `build/` a link to a scratch folder before the first build. A build from
an empty folder to the routed GDS takes about 15 minutes on four threads. A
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

Nothing stands in [signoff/pending](signoff/pending). What the sign-off
does not settle:

- Macro power and timing rest on the kit's fakeram views (one typical view,
  power scaled to the specification's 3.5 and 0.8 mW), so those paths and
  the IR figures are estimates.
- The DRC deck runs on a sample of the die's windows, 157 of 784 in each run.
  On release 1.1 the release run's draw found no marker. On release 1.0 it
  and two more draws ([runs/drc_seeds_1.rst](runs/drc_seeds_1.rst)) found
  none on about 291 distinct windows. The rest of the die was not checked by
  the deck.
- Three mutants survive ([runs/mutants_1.rst](runs/mutants_1.rst)). Each
  changes a register but no port. A register assertion would need the bench
  to reach inside the design, which sign-off refuses.
- The ECO patch is found by simulating both netlists over 65,536 random
  patterns, which is evidence and not proof; sign-off's equivalence check
  proves the ECO layout equal to the resynthesized RTL. Our own equivalence
  run on the routed netlist ended inconclusive and was dropped
  ([runs/eco_counter_1.rst](runs/eco_counter_1.rst)).
- The memory BIST power window is bounded by what the ports show (drain done,
  in_ready back), which may be a few cycles off the March run's own start
  and end.
- 1,282 hold buffers (about two per input) delay the input ports, whose
  outside budget has a minimum of 0 ps against 5% OCV on the whole clock
  insertion ([runs/hold_1.rst](runs/hold_1.rst)). Clocking the input
  registers ahead of the mean would save most of them, at the cost of port
  skew. Not tried.
- The abstract LEF's size is the bounding box, because the kit defines no
  overlap layer. Its obstructions leave the notch free.
