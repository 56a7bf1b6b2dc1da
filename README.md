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

The design is **signed off**: `make signoff`, run from an empty build folder,
ended in `SIGNOFF PASS prs: 28 passed` and every own check passed
([runs/signoff_2.rst](runs/signoff_2.rst)). The ECO stage then kept 8 ps of
hold in hand for flat timing at the chip, and a second whole run on that
layout passed in the same way ([runs/signoff_3.rst](runs/signoff_3.rst)).
RTL is frozen and the outline fixed (S = 274.32 um). The figures below come
from signoff_3, made on commit 924d91f.

| target | limit | measured | run |
|---|---|---|---|
| setup, func/shift/mbist at SS, TT, FF | met | +52.8 ps at SS (func, mbist), +689.6 ps (shift); +132.7 ps TT, +153.6 ps FF | signoff_3 |
| hold, every mode and corner | met | +6.5 ps at FF, +16.3 ps TT, +27.3 ps SS, every mode | signoff_3 |
| throughput | 450 Mpps | 450.0 (virus and workload) | signoff_3, bench |
| SLVT share | at most 32% of cells | 13.1% (13,879 of 105,786 cells) | signoff_3, own check |
| utilization over the L | 53% at freeze | 53.01% synthesized, 57.5% placed, 59.5% routed (17,656 um2 of cells and taps) | signoff_3, own check |
| static IR drop | 3% at 1.25 times the virus power | 1.62% VDD, 1.23% VSS at 1.25 times the steady virus power of 53.3 mW ([map](runs/ir_vdd.png)); 1.30% and 0.98% at 1.0 times against 2.4% | signoff_3, own map |
| virus power against workload | at least 1.2 times | 1.259 (26.7 mW against 21.2 mW, routed netlist with the flow's parasitics) | signoff_3, own check |
| cells | about 50,000 (limit 100,000) | 85,736 synthesized (84,898 logic cells by the sign-off count), 105,786 placed with taps, buffers and repairs | signoff_3 |
| clock tree | slew at most 60 ps | latency 371 ps at SS, skew 42.8 ps, slew 44.9 ps, port skew 25.9 ps | signoff_3 |
| DRC, LVS | kit deck clean | 0 judged markers on the deck's 157 sampled windows; LVS clean | signoff_3 |
| scan, MBIST | pass on the final netlist | 8 chains shifted; every bench run, MBIST through the TAP included, on both netlists | signoff_3, own check |
| coverage, mutants | 90% lines and branches; 85% and 70% mutants | 99.5% / 95.0%; 93.3% / 95% | signoff_3 |

## Building

The tools the project needs: the `signoff` command (the sign-off), the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), OpenROAD,
KLayout, Verilator, Python 3, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst).

    make synth           # netlist at SS
    make place           # floorplan, grid, scan, placement (build/flow)
    make eco views       # clock tree, routing, GDS, ECO, hand-off views
    make signoff         # all of the above, the sign-off command and the own checks

Make `build/` a link to a scratch folder before the first build. A build from
an empty folder to the routed GDS takes about 15 minutes on four threads; a
whole sign-off run takes about an hour and three quarters. Each stage depends
on a content stamp of its scripts and settings (build/stamps), so a new
checkout over an old build folder redoes only what changed.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv.

## Test command

    make ci

It runs the model's own tests, `signoff run signoff/prs.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the
equivalence of the placed netlist with the RTL, `signoff run --early` on the
placed layout, and the floorplan and scan target check (which must fail its
bad case). `.ci/run` installs what is missing and calls it. It passed in
12.5 minutes from an empty build folder.

## Open items

Nothing stands in [signoff/pending](signoff/pending). What the sign-off
does not settle:

- Macro power and timing rest on the kit's fakeram views (one typical view,
  power scaled to the specification's 3.5 and 0.8 mW), so those paths and
  the IR figures are estimates.
- The DRC deck runs on a sample of the die's windows (157 of 784 in each
  run). No further draw with another seed has finished.
- Three mutants survive; [runs/signoff_2.rst](runs/signoff_2.rst) gives for
  each why no port activity can tell it from the design.
- The layout holds 6,760 hold buffers (6.4% of the cells), and 4,704 of them
  end at a scan input, where one flop's output runs straight to the next
  flop's scan input and the skew between neighbours exceeds the wire delay.
  They meet every limit; stitching the chains again after the clock tree, so
  that neighbours share a clock leaf, would remove most of them.
